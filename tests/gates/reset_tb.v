// Four-state reset bench for the gate-level top: every output must be known once the resets have acted.
`timescale 1ns/1ps
module gates_reset_tb;

  `include "harness.vh"

  localparam integer CORE_RESET_CYCLES   = 16;
  localparam integer FABRIC_RESET_CYCLES = 8;
  localparam integer RESET_ACTED_EDGES   = 4;

  // The must-fail case keeps hresetn high from the start, so the AHB slave never leaves its unknown state.
  initial
    if ($test$plusargs("no_fabric_reset")) begin
      #0.001;
      hresetn = 1'b1;
    end

  // RESETS
  initial begin
    repeat (RESET_ACTED_EDGES)
      @(posedge clk);
    @(negedge clk);
    judge_ports(18'h1F3FF);
    judge_clk = 1'b1;
    repeat (CORE_RESET_CYCLES - RESET_ACTED_EDGES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("NOTE rst_n released at cycle %0d", cycle);
  end

  initial begin
    repeat (RESET_ACTED_EDGES)
      @(posedge hclk);
    @(negedge hclk);
    judge_ports(18'h20C00);
    judge_hclk = 1'b1;
    repeat (FABRIC_RESET_CYCLES - RESET_ACTED_EDGES)
      @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  end

  // POWER-UP AND FIRST ACCESSES
  integer waited;

  initial begin
    wait (rst_n && hresetn);
    waited = 0;
    while (host_req_ready !== 1'b1 && waited < 4000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (host_req_ready !== 1'b1)
      $display("FAIL host port still closed %0d cycles after rst_n", waited);
    else
      $display("NOTE host port open at cycle %0d", cycle);

    ahb_access(1'b0, 12'h000, 32'd0);
    if (ahb_error || ahb_rdata !== 32'h524D_4301)
      $display("FAIL ID reads %h, error %b", ahb_rdata, ahb_error);
    ahb_access(1'b0, 12'h008, 32'd0);
    if (ahb_error || ahb_rdata[3:0] !== 4'b1010)
      $display("FAIL STATUS reads %h, error %b", ahb_rdata, ahb_error);

    repeat (64)
      @(negedge clk);
    list_judged;
    $display("RESET BENCH DONE at cycle %0d", cycle);
    $finish;
  end

endmodule
