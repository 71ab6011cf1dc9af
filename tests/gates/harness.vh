  // CLOCKS AND RESETS
  reg clk     = 1'b0;
  reg hclk    = 1'b0;
  reg rst_n   = 1'b0;
  reg hresetn = 1'b0;

  always #0.588 clk = ~clk;
  always #1.25 hclk = ~hclk;

  integer cycle  = 0;
  integer hcycle = 0;

  always @(posedge clk)
    cycle = cycle + 1;

  always @(posedge hclk)
    hcycle = hcycle + 1;

  // PORTS
  reg          host_req_valid    = 1'b0;
  reg          host_req_write    = 1'b0;
  reg  [35:4]  host_req_addr     = 32'd0;
  reg  [15:0]  host_req_be       = 16'd0;
  reg  [127:0] host_req_wdata    = 128'd0;
  reg  [7:0]   host_req_id       = 8'd0;
  reg          host_rsp_ready    = 1'b1;
  reg          mem_req_ready     = 1'b1;
  reg          mem_rsp_valid     = 1'b0;
  reg  [7:0]   mem_rsp_id        = 8'd0;
  reg  [1:0]   mem_rsp_beat      = 2'd0;
  reg          mem_rsp_write_ack = 1'b0;
  reg          mem_rsp_err       = 1'b0;
  reg  [127:0] mem_rsp_rdata     = 128'd0;
  reg          ahb_hsel          = 1'b0;
  reg  [11:0]  ahb_haddr         = 12'd0;
  reg  [1:0]   ahb_htrans        = 2'd0;
  reg          ahb_hwrite        = 1'b0;
  reg  [2:0]   ahb_hsize         = 3'd2;
  reg  [31:0]  ahb_hwdata        = 32'd0;
  reg          pwr_sw_good       = 1'b0;
  reg          scan_en           = 1'b0;
  reg          test_mode         = 1'b0;
  reg  [36:0]  scan_in           = 37'd0;

  wire         host_req_ready;
  wire         host_rsp_valid;
  wire [7:0]   host_rsp_id;
  wire [127:0] host_rsp_rdata;
  wire         host_rsp_write;
  wire         host_rsp_err;
  wire         mem_req_valid;
  wire         mem_req_write;
  wire [35:6]  mem_req_addr;
  wire [7:0]   mem_req_id;
  wire [1:0]   mem_req_beat;
  wire [127:0] mem_req_wdata;
  wire         mem_rsp_ready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         pwr_sw_en;
  wire [36:0]  scan_out;

  // The bench is the only AHB master and the controller the only slave.
  wire ahb_hready = ahb_hreadyout;

  rmc_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .host_req_valid    (host_req_valid),
    .host_req_ready    (host_req_ready),
    .host_req_write    (host_req_write),
    .host_req_addr     (host_req_addr),
    .host_req_be       (host_req_be),
    .host_req_wdata    (host_req_wdata),
    .host_req_id       (host_req_id),
    .host_rsp_valid    (host_rsp_valid),
    .host_rsp_ready    (host_rsp_ready),
    .host_rsp_id       (host_rsp_id),
    .host_rsp_rdata    (host_rsp_rdata),
    .host_rsp_write    (host_rsp_write),
    .host_rsp_err      (host_rsp_err),
    .mem_req_valid     (mem_req_valid),
    .mem_req_ready     (mem_req_ready),
    .mem_req_write     (mem_req_write),
    .mem_req_addr      (mem_req_addr),
    .mem_req_id        (mem_req_id),
    .mem_req_beat      (mem_req_beat),
    .mem_req_wdata     (mem_req_wdata),
    .mem_rsp_valid     (mem_rsp_valid),
    .mem_rsp_ready     (mem_rsp_ready),
    .mem_rsp_id        (mem_rsp_id),
    .mem_rsp_beat      (mem_rsp_beat),
    .mem_rsp_write_ack (mem_rsp_write_ack),
    .mem_rsp_err       (mem_rsp_err),
    .mem_rsp_rdata     (mem_rsp_rdata),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .pwr_sw_en         (pwr_sw_en),
    .pwr_sw_good       (pwr_sw_good),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
`ifdef GATES_ALWAYS_ON
    .gates_aon_clock   (aon_clock),
    .gates_aon_phase   (aon_phase),
`endif
    .scan_out          (scan_out)
  );

  // REGULATOR AND SWITCHED RAIL
  // The rail reaches its operating range RAIL_RISE_NS after the enable, and pwr_sw_good follows
  // GOOD_DELAY_NS later. On a falling enable or a fault pwr_sw_good drops at once, and the rail
  // leaves its range WARNING_NS later, the least warning the integration notes allow. The model
  // steps at 1.3 ns so that pwr_sw_good is not aligned to either clock.
  localparam real RAIL_RISE_NS  = 120.0;
  localparam real GOOD_DELAY_NS = 30.0;
  localparam real WARNING_NS    = 100.0;

  reg     rail_on         = 1'b0;
  reg     state_loss      = 1'b0;   // toggles when VDD_SW collapses
  reg     regulator_fault = 1'b0;
  real    rail_timer      = 0.0;
  integer collapse_cycle  = -1;
  integer return_cycle    = -1;

  wire rail_wanted = (pwr_sw_en === 1'b1) && !regulator_fault;

  initial begin
    forever begin
      #1.3;
      if (rail_wanted) begin
        if (!pwr_sw_good) begin
          rail_timer = rail_timer + 1.3;
          if (!rail_on && rail_timer >= RAIL_RISE_NS) begin
            rail_on      = 1'b1;
            return_cycle = cycle;
          end
          if (rail_on && rail_timer >= RAIL_RISE_NS + GOOD_DELAY_NS)
            pwr_sw_good = 1'b1;
        end else begin
          rail_timer = 0.0;
        end
      end else begin
        pwr_sw_good = 1'b0;
        if (rail_on) begin
          rail_timer = rail_timer + 1.3;
          if (rail_timer >= WARNING_NS) begin
            rail_on        = 1'b0;
            state_loss     = ~state_loss;
            collapse_cycle = cycle;
            rail_timer     = 0.0;
          end
        end else begin
          rail_timer = 0.0;
        end
      end
    end
  end

  // AHB-LITE MASTER
  // Inputs change at the falling edge, and the slave's outputs are read there too, so a transfer
  // completes at the rising edge after a falling edge that sees ahb_hreadyout high.
  reg [31:0] ahb_rdata;
  reg        ahb_error;
  reg        ahb_timeout;

  task ahb_access(input write, input [11:0] address, input [31:0] wdata);
    integer waited;
    begin
      ahb_timeout = 1'b0;
      @(negedge hclk);
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr  = address;
      ahb_hwrite = write;
      ahb_hsize  = 3'd2;
      waited = 0;
      while (ahb_hreadyout !== 1'b1 && waited < 200) begin
        @(negedge hclk);
        waited = waited + 1;
      end
      @(negedge hclk);
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = wdata;
      while (ahb_hreadyout !== 1'b1 && waited < 200) begin
        @(negedge hclk);
        waited = waited + 1;
      end
      ahb_rdata = ahb_hrdata;
      ahb_error = ahb_hresp;
      if (waited >= 200) begin
        ahb_timeout = 1'b1;
        $display("FAIL AHB access to 0x%03h never completes (cycle %0d)", address, cycle);
      end
    end
  endtask

  // OUTPUT CHECKS
  // An output is judged from the moment its mask is set, and each port is reported once, at its
  // first unknown or floating bit.
  reg         judge_clk  = 1'b0;
  reg         judge_hclk = 1'b0;
  reg [127:0] mask [0:17];
  reg [17:0]  reported = 18'd0;
  reg [36:0]  scan_reported = 37'd0;   // scan_out is judged bit by bit

  integer port;
  integer scan_bit;

  initial
    for (port = 0; port < 18; port = port + 1)
      mask[port] = 128'd0;

  `define GATES_PORT(index, name, signal) \
    if (!reported[index] && ((((signal) ^ (signal)) & mask[index]) !== 0)) begin \
      reported[index] = 1'b1; \
      $display("PORT_X %s %0d %b", name, cycle, signal); \
    end

  always @(negedge clk) begin
    if (judge_clk) begin
      `GATES_PORT(0, "host_req_ready", host_req_ready)
      `GATES_PORT(1, "host_rsp_valid", host_rsp_valid)
      `GATES_PORT(2, "host_rsp_write", host_rsp_write)
      `GATES_PORT(3, "host_rsp_err", host_rsp_err)
      `GATES_PORT(4, "mem_req_valid", mem_req_valid)
      `GATES_PORT(5, "mem_req_write", mem_req_write)
      `GATES_PORT(6, "mem_req_beat", mem_req_beat)
      `GATES_PORT(7, "mem_rsp_ready", mem_rsp_ready)
      `GATES_PORT(8, "pwr_sw_en", pwr_sw_en)
      for (scan_bit = 0; scan_bit < 37; scan_bit = scan_bit + 1)
        if (mask[9][scan_bit] && !scan_reported[scan_bit] && (scan_out[scan_bit] === 1'bx || scan_out[scan_bit] === 1'bz)) begin
          scan_reported[scan_bit] = 1'b1;
          $display("PORT_X scan_out[%0d] %0d %b", scan_bit, cycle, scan_out[scan_bit]);
        end
      `GATES_PORT(12, "host_rsp_id", host_rsp_id)
      `GATES_PORT(13, "host_rsp_rdata", host_rsp_rdata)
      `GATES_PORT(14, "mem_req_addr", mem_req_addr)
      `GATES_PORT(15, "mem_req_id", mem_req_id)
      `GATES_PORT(16, "mem_req_wdata", mem_req_wdata)
    end
  end

  always @(negedge hclk) begin
    if (judge_hclk) begin
      `GATES_PORT(10, "ahb_hreadyout", ahb_hreadyout)
      `GATES_PORT(11, "ahb_hresp", ahb_hresp)
      `GATES_PORT(17, "ahb_hrdata", ahb_hrdata)
    end
  end

  task judge_ports(input [17:0] ports);
    begin
      for (port = 0; port < 18; port = port + 1)
        if (ports[port])
          mask[port] = {128{1'b1}};
    end
  endtask

  task list_judged;
    begin
      if (mask[0][0])  $display("PORT_CHECKED host_req_ready");
      if (mask[1][0])  $display("PORT_CHECKED host_rsp_valid");
      if (mask[2][0])  $display("PORT_CHECKED host_rsp_write");
      if (mask[3][0])  $display("PORT_CHECKED host_rsp_err");
      if (mask[4][0])  $display("PORT_CHECKED mem_req_valid");
      if (mask[5][0])  $display("PORT_CHECKED mem_req_write");
      if (mask[6][0])  $display("PORT_CHECKED mem_req_beat");
      if (mask[7][0])  $display("PORT_CHECKED mem_rsp_ready");
      if (mask[8][0])  $display("PORT_CHECKED pwr_sw_en");
      if (mask[9][0])  $display("PORT_CHECKED scan_out");
      if (mask[10][0]) $display("PORT_CHECKED ahb_hreadyout");
      if (mask[11][0]) $display("PORT_CHECKED ahb_hresp");
      if (mask[12][0]) $display("PORT_CHECKED host_rsp_id");
      if (mask[13][0]) $display("PORT_CHECKED host_rsp_rdata");
      if (mask[14][0]) $display("PORT_CHECKED mem_req_addr");
      if (mask[15][0]) $display("PORT_CHECKED mem_req_id");
      if (mask[16][0]) $display("PORT_CHECKED mem_req_wdata");
      if (mask[17][0]) $display("PORT_CHECKED ahb_hrdata");
    end
  endtask
