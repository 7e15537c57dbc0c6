module group_gatherer_observed #(
  parameter int NUM_ENGINES = 6,
  parameter bit MASKED = 1
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        start,
  input  logic                        result_only,
  input  logic                        bank,
  input  logic [1:0]                  status,
  input  logic [4:0]                  tag,
  input  logic [3:0]                  rs,
  input  logic [3:0]                  cs,
  input  logic [3:0]                  ra,
  input  logic [3:0]                  ca,
  input  logic [3:0]                  rm,
  input  logic [3:0]                  cm,
  input  logic [8:0]                  row_lines,
  input  logic [8:0]                  col_lines,
  input  logic [7:0]                  faults,
  input  logic [7:0]                  survivors,
  input  logic [127:0]                survivor_mask,
  input  logic [15:0]                 solve_cycles,
  output logic                        done,

  output logic                        fl_ce,
  output logic                        fl_we,
  output logic [7:0]                  fl_addr,
  output logic [63:0]                 fl_wdata,
  input  logic [63:0]                 fl_rdata,

  output logic                        uf_req_valid,
  input  logic                        uf_req_ready,
  output logic [1:0]                  uf_req_op,
  output logic [8:0]                  uf_req_a,
  output logic [8:0]                  uf_req_b,
  output logic [3:0]                  uf_req_data,
  input  logic                        uf_resp_valid,
  input  logic                        uf_resp_flag,
  input  logic [8:0]                  uf_resp_root,
  input  logic [31:0]                 uf_resp_node,

  output logic [NUM_ENGINES-1:0]      engine_load_start,
  output logic [NUM_ENGINES-1:0]      engine_load_valid,
  output logic [7:0]                  engine_load_row,
  output logic [7:0]                  engine_load_col,
  output logic                        engine_load_last,
  output logic [NUM_ENGINES-1:0]      engine_result_taken,
  input  logic [NUM_ENGINES-1:0]      engine_busy,
  input  logic [NUM_ENGINES-1:0]      engine_done,
  input  logic [36*NUM_ENGINES-1:0]   engine_vector,
  input  logic [NUM_ENGINES-1:0]      engine_side,
  input  logic [108*NUM_ENGINES-1:0]  engine_subsets,
  input  logic [96*NUM_ENGINES-1:0]   engine_line_ids,
  input  logic [4*NUM_ENGINES-1:0]    engine_line_count,
  input  logic [5*NUM_ENGINES-1:0]    engine_parents,

  output logic                        recombine_start,
  output logic [3:0]                  recombine_ra,
  output logic [3:0]                  recombine_ca,
  output logic [4:0]                  recombine_group_count,
  output logic                        recombine_vector_valid,
  output logic [35:0]                 recombine_vector,
  input  logic                        recombine_vector_ready,
  input  logic                        recombine_done,
  input  logic                        recombine_repairable,
  input  logic [3:0]                  recombine_total_rows,
  input  logic [3:0]                  recombine_total_cols,
  input  logic                        recombine_budget_valid,
  input  logic [3:0]                  recombine_budget_group,
  input  logic [3:0]                  recombine_budget_rows,
  output logic                        recombine_budget_ready,

  output logic                        result_write,
  output logic [2:0]                  result_index,
  output logic [63:0]                 result_word,
  input  logic                        result_space
);

  logic [1:0] status_read;

  if (MASKED) begin : g_masked
    assign status_read = (start & result_only) ? status : 2'd0;
  end else begin : g_raw
    assign status_read = status;
  end

  group_gatherer #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_gather (
    .status (status_read),
    .*
  );

endmodule
