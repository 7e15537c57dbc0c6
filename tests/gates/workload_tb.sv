`timescale 1ns/1ps
module workload_tb;

  site board ();

  // region 2 is collected while region 1 is solved, and the run ends with its last record
  localparam int REGIONS = 3;

  initial begin
    board.assert_resets();
    board.random_start();
    board.release_resets();
    board.power_up();

    board.load_case("tests/cases/workload");
    board.result_ready = 1'b1;
    fork
      board.send_regions(REGIONS);
      board.check_results(1, 1'b1);
    join

    if (board.errors == 0)
      $display("workload_tb PASS");
    else
      $display("workload_tb FAIL %0d errors", board.errors);
    $finish;
  end

endmodule
