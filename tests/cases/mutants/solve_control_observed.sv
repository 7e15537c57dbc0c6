module solve_control_observed #(
  parameter bit MASKED = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0]       region_done,
  input  logic [1:0][4:0]  region_tag,
  input  logic [1:0][3:0]  region_rs,
  input  logic [1:0][3:0]  region_cs,
  input  logic [1:0][3:0]  region_rm,
  input  logic [1:0][3:0]  region_cm,
  input  logic [1:0][8:0]  region_row_lines,
  input  logic [1:0][8:0]  region_col_lines,
  input  logic [1:0][7:0]  region_faults,
  input  logic [1:0][1:0]  region_status,
  output logic [1:0]       solve_owner,
  output logic [1:0]       bank_release,
  output logic             busy,
  output logic [1:0]       fl_ce,
  output logic             fl_we,
  output logic [7:0]       fl_addr,
  output logic [63:0]      fl_wdata,
  input  logic [1:0][63:0] fl_rdata,
  output logic [1:0]       uf_req_valid,
  input  logic [1:0]       uf_req_ready,
  output logic [1:0]       uf_req_op,
  output logic [8:0]       uf_req_a,
  output logic [8:0]       uf_req_b,
  output logic [3:0]       uf_req_data,
  input  logic [1:0]       uf_resp_valid,
  input  logic [1:0]       uf_resp_flag,
  input  logic [1:0][8:0]  uf_resp_root,
  input  logic [1:0][31:0] uf_resp_node,
  output logic             gather_start,
  output logic             gather_result_only,
  output logic             gather_bank,
  output logic [1:0]       gather_status_read,
  output logic [4:0]       gather_tag,
  output logic [3:0]       gather_rs,
  output logic [3:0]       gather_cs,
  output logic [3:0]       gather_ra,
  output logic [3:0]       gather_ca,
  output logic [3:0]       gather_rm,
  output logic [3:0]       gather_cm,
  output logic [8:0]       gather_row_lines,
  output logic [8:0]       gather_col_lines,
  output logic [7:0]       gather_faults,
  output logic [7:0]       gather_survivors,
  output logic [127:0]     gather_survivor_mask,
  output logic [15:0]      gather_solve_cycles,
  input  logic             gather_done,
  input  logic             gather_fl_ce,
  input  logic             gather_fl_we,
  input  logic [7:0]       gather_fl_addr,
  input  logic [63:0]      gather_fl_wdata,
  output logic [63:0]      gather_fl_rdata,
  input  logic             gather_uf_req_valid,
  output logic             gather_uf_req_ready,
  input  logic [1:0]       gather_uf_req_op,
  input  logic [8:0]       gather_uf_req_a,
  input  logic [8:0]       gather_uf_req_b,
  input  logic [3:0]       gather_uf_req_data,
  output logic             gather_uf_resp_valid,
  output logic             gather_uf_resp_flag,
  output logic [8:0]       gather_uf_resp_root,
  output logic [31:0]      gather_uf_resp_node
);

  logic [1:0] gather_status;

  solve_control u_solve (.*);

  // the gatherer reads status only in a cycle with start and result_only
  if (MASKED) begin : g_masked
    assign gather_status_read = (gather_start & gather_result_only) ? gather_status : 2'd0;
  end else begin : g_raw
    assign gather_status_read = gather_status;
  end

endmodule
