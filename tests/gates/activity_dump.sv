`timescale 1ns/1ps
module activity_dump;

  // the measured region, collected at the full link rate while the engines solve the one before
  int window_region = 2;
  string path;

  bit dumping = 0;
  int regions_ended = 0;
  int records = 0;
  int cycles = 0;
  realtime start_ns;

  initial begin
    void'($value$plusargs("window_region=%d", window_region));
    if (!$value$plusargs("vcd=%s", path))
      $display("FAIL activity_dump: no +vcd=FILE given");
  end

  // Transfers are sampled shortly after the falling edge, where the bench has set fail_valid and
  // fail_ready holds for the coming rising edge.
  always @(negedge workload_tb.board.core_clk) begin
    #0.2;
    if (dumping)
      cycles++;
    if (workload_tb.board.fail_valid === 1'b1 && workload_tb.board.fail_ready === 1'b1) begin
      if (!dumping && regions_ended == window_region && path != "") begin
        $dumpfile(path);
        $dumpvars(0, workload_tb.board.dut);
        dumping = 1;
        start_ns = $realtime;
      end
      if (dumping)
        records++;
      if (workload_tb.board.fail_data[33] === 1'b1)
        regions_ended++;
    end
  end

  final begin
    if (!dumping)
      $display("FAIL activity_dump: region %0d never started, no activity written", window_region);
    else
      $display("activity window: region %0d, %0d records in %0d core_clk cycles, %0.3f to %0.3f ns, written to %s",
               window_region, records, cycles, start_ns, $realtime, path);
  end

endmodule
