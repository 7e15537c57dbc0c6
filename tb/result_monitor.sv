`timescale 1ns/1ps
module result_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [63:0] result_data,
  output logic        result_ready
);

  localparam logic [63:0] HEADER_MASK = ~(64'h0000_FFFF_0000_0000 | 64'h100);

  typedef struct {
    logic [4:0][63:0] words;
    int model_cycles;
    bit lost;
    bit either;
    bit held;
    logic [4:0] tag;
    string label;
  } entry_t;

  int errors = 0;
  int ready_percent = 100;
  bit hold = 0;
  bit solve_printed = 1;

  entry_t expected[$];
  logic [4:0][63:0] beats;
  int beat = 0;
  bit first_pending = 1;
  bit first_at_header = 0;
  int results_seen = 0;
  int lost_seen = 0;
  bit last_lost = 0;
  realtime header_times[$];
  logic [63:0] headers[$];
  int solve_worst_percent = 0;

  logic valid_before = 1'b0;
  logic ready_before = 1'b0;
  logic [63:0] data_before = '0;

  initial result_ready = 1'b0;

  task automatic fail(input string text);
    $display("ERROR: %0t result: %s", $realtime, text);
    errors++;
  endtask

  function automatic string show(input logic [4:0][63:0] words);
    return $sformatf("%016h %016h %016h %016h %016h", words[0], words[1], words[2], words[3], words[4]);
  endfunction

  // expected results, in region order
  task automatic expect_result(input logic [4:0][63:0] words, input int model_cycles, input string label);
    entry_t entry;
    entry.words = words;
    entry.model_cycles = model_cycles;
    entry.lost = 0;
    entry.either = 0;
    entry.held = 0;
    foreach (expected[i])
      if (expected[i].lost || expected[i].either)
        entry.held = 1;
    entry.tag = words[0][4:0];
    entry.label = label;
    expected.push_back(entry);
  endtask

  task automatic expect_lost(input logic [4:0] tag, input string label);
    entry_t entry;
    entry.words = '0;
    entry.model_cycles = -1;
    entry.lost = 1;
    entry.either = 0;
    entry.held = 0;
    entry.tag = tag;
    entry.label = label;
    expected.push_back(entry);
  endtask

  // a power loss close to the end of a solve may give either outcome
  task automatic expect_either(input logic [4:0][63:0] words, input int model_cycles, input string label);
    entry_t entry;
    entry.words = words;
    entry.model_cycles = model_cycles;
    entry.lost = 0;
    entry.either = 1;
    entry.held = 0;
    entry.tag = words[0][4:0];
    entry.label = label;
    expected.push_back(entry);
  endtask

  // a core reset loses every result not yet sent
  task automatic forget();
    expected.delete();
    beat = 0;
  endtask

  task automatic check_lost(input entry_t entry, input logic [4:0][63:0] got);
    logic [63:0] header;
    header = {56'h0, 3'd3, entry.tag};
    if ((got[0] & ~64'h100) !== header || got[4:1] !== '0)
      fail($sformatf("%s: expected a lost result for tag %0d, got %s", entry.label, entry.tag, show(got)));
  endtask

  task automatic check(input logic [4:0][63:0] got);
    entry_t entry;
    int model;
    int seen;
    int difference;

    results_seen++;
    last_lost = (got[0][7:5] == 3'd3);
    if (last_lost)
      lost_seen++;
    if (got[0][8] !== first_at_header)
      fail($sformatf("header bit 8 (first result after core reset) is %0d, expected %0d, header %016h",
                     got[0][8], first_at_header, got[0]));
    if (expected.size() == 0) begin
      fail($sformatf("unexpected result %s", show(got)));
      return;
    end
    entry = expected.pop_front();

    if (entry.lost || (entry.either && last_lost)) begin
      check_lost(entry, got);
      return;
    end
    if ((got[0] & HEADER_MASK) !== (entry.words[0] & HEADER_MASK) || got[4:1] !== entry.words[4:1]) begin
      fail($sformatf("%s: result differs from the model", entry.label));
      $display("         expected %s", show(entry.words));
      $display("         seen     %s", show(got));
      return;
    end
    // The count runs on while a finished region waits for a buffer entry, so a region that
    // met a held result link or queued lost results may only be slower than the model.
    if (entry.model_cycles >= 0) begin
      model = entry.model_cycles;
      seen = int'(got[0][47:32]);
      difference = seen > model ? seen - model : model - seen;
      if (solve_printed || entry.held)
        $display("INFO: %s: solve cycles %0d, model %0d%s", entry.label, seen, model,
                 entry.held ? " (waited for the result link)" : "");
      if (entry.held) begin
        if (seen < model)
          fail($sformatf("%s: solve cycles %0d below the model's %0d", entry.label, seen, model));
      end else begin
        if (model != 0 && difference * 100 / model > solve_worst_percent)
          solve_worst_percent = difference * 100 / model;
        if (difference * 10 > model)
          fail($sformatf("%s: solve cycles %0d differ from the model's %0d by more than 10%%",
                         entry.label, seen, model));
        // the model counts the documented schedule cycle for cycle, so without a wait it is exact
        else if (difference != 0)
          fail($sformatf("%s: solve cycles %0d, the model counts %0d with no wait for a result entry",
                         entry.label, seen, model));
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      first_pending = 1;
      beat = 0;
    end else begin
      if (valid_before === 1'b1 && ready_before !== 1'b1) begin
        if (result_valid !== 1'b1)
          fail("result_valid fell before result_ready was seen");
        else if (result_data !== data_before)
          fail($sformatf("result word changed from %016h to %016h while waiting for result_ready",
                         data_before, result_data));
      end
      if (result_valid === 1'b1 && result_ready === 1'b1) begin
        if (beat == 0) begin
          header_times.push_back($realtime);
          headers.push_back(result_data);
          first_at_header = first_pending;
          first_pending = 0;
        end
        beats[beat] = result_data;
        beat++;
        if (beat == 5) begin
          beat = 0;
          check(beats);
        end
      end
    end
    valid_before = (rst_n === 1'b1) ? result_valid : 1'b0;
    ready_before = result_ready;
    data_before = result_data;
    result_ready <= !hold && ($urandom_range(99) < ready_percent);
    if (hold)
      foreach (expected[i])
        expected[i].held = 1;
  end

  // wait until every expected result has come
  task automatic drain(input int cycles, input string label);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || beat != 0) && waited < cycles) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0 || beat != 0) begin
      fail($sformatf("%s: %0d results still missing after %0d cycles", label, expected.size(), cycles));
      if (expected.size() != 0)
        $display("         next expected: %s (tag %0d)", expected[0].label, expected[0].tag);
      expected.delete();
      beat = 0;
    end
  endtask

endmodule
