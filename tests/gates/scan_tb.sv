// Shift bench for the gate-level top: every scan chain, driven through scan_in and read at scan_out.
`timescale 1ns/1ps
module gates_scan_tb;

  localparam int CHAINS = 37;

  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               pwr_sw_en;

  rmc_top dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .host_req_valid    (1'b0),
    .host_req_ready    (),
    .host_req_write    (1'b0),
    .host_req_addr     ('0),
    .host_req_be       ('0),
    .host_req_wdata    ('0),
    .host_req_id       ('0),
    .host_rsp_valid    (),
    .host_rsp_ready    (1'b1),
    .host_rsp_id       (),
    .host_rsp_rdata    (),
    .host_rsp_write    (),
    .host_rsp_err      (),
    .mem_req_valid     (),
    .mem_req_ready     (1'b1),
    .mem_req_write     (),
    .mem_req_addr      (),
    .mem_req_id        (),
    .mem_req_beat      (),
    .mem_req_wdata     (),
    .mem_rsp_valid     (1'b0),
    .mem_rsp_ready     (),
    .mem_rsp_id        ('0),
    .mem_rsp_beat      ('0),
    .mem_rsp_write_ack (1'b0),
    .mem_rsp_err       (1'b0),
    .mem_rsp_rdata     ('0),
    .hclk              (clk),
    .hresetn           (1'b1),
    .ahb_hsel          (1'b0),
    .ahb_haddr         ('0),
    .ahb_htrans        ('0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        ('0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (),
    .ahb_hresp         (),
    .ahb_hrdata        (),
    .pwr_sw_en         (pwr_sw_en),
    .pwr_sw_good       (1'b1),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Both clock ports shift at 10 ns, so one waveform drives them.
  always #5 clk = ~clk;

  // RAIL REQUEST
  // pwr_sw_en must stay 1 while test_mode is 1, so it is read in the middle of every shift cycle.
  int unsigned enable_cycles = 0;
  int unsigned enable_low    = 0;
  int unsigned enable_first  = 0;

  always @(negedge clk) begin
    enable_cycles++;
    if (pwr_sw_en !== 1'b1) begin
      if (enable_low == 0)
        enable_first = enable_cycles;
      enable_low++;
    end
  end

  // PATTERN
  int unsigned flush_cycles;
  int unsigned pattern_cycles;
  logic [CHAINS-1:0] applied [];
  logic [CHAINS-1:0] seen [];
  logic [31:0] lfsr [CHAINS];

  function automatic logic next_bit(int chain);
    logic [31:0] state;
    state = lfsr[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    lfsr[chain] = state;
    return state[0];
  endfunction

  // A chain of length L shows the bit applied before edge t just before edge t + L.
  function automatic bit follows(int chain, int delay, logic flipped);
    for (int t = 0; t < int'(pattern_cycles); t++) begin
      if (t < delay) begin
        if (seen[t][chain] !== flipped)
          return 1'b0;
      end else if (seen[t][chain] !== (applied[t - delay][chain] ^ flipped)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("flush=%d", flush_cycles) || !$value$plusargs("pattern=%d", pattern_cycles)) begin
      $display("FAIL: +flush and +pattern are required");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h9E37_79B9 ^ (32'(chain) * 32'h0101_0101) ^ 32'h1;
    applied = new[pattern_cycles];
    seen    = new[pattern_cycles];
    for (int t = 0; t < int'(pattern_cycles); t++)
      for (int chain = 0; chain < CHAINS; chain++)
        applied[t][chain] = next_bit(chain);

    // Zeros first, so that every flop holds a known value before the pattern
    // (scan_en and test_mode are tied high at the ports throughout).
    repeat (flush_cycles)
      @(negedge clk);

    for (int t = 0; t < int'(pattern_cycles); t++) begin
      seen[t]  = scan_out;
      scan_in  = applied[t];
      @(negedge clk);
    end

    // MEASURED LENGTHS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      string polarity;
      length   = -1;
      polarity = "none";
      for (int delay = 0; delay + 64 < int'(pattern_cycles) && length < 0; delay++) begin
        if (follows(chain, delay, 1'b0)) begin
          length   = delay;
          polarity = "true";
        end else if (follows(chain, delay, 1'b1)) begin
          length   = delay;
          polarity = "inverted";
        end
      end
      $display("CHAIN %0d %0d %s", chain, length, polarity);
    end
    $display("PWR_SW_EN %0d %0d %0d", enable_cycles, enable_low, enable_first);
    $display("SCAN BENCH DONE");
    $finish;
  end

endmodule
