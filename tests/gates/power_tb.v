// Four-state power-down bench for the gate-level top: nothing unknown leaves the switched rail, and traffic resumes.
`timescale 1ns/1ps
`define GATES_ALWAYS_ON
module gates_power_tb;

  // ALWAYS-ON STATE
  // Every flop and clock-gate latch of the top checks itself through its always-on cell model. An
  // element is judged from the collapse of the rail until the host port has been open again for
  // SETTLE_CYCLES, when it held a known value in every cycle of the reference window before the
  // collapse (from the power-off command or the regulator fault on). Storage that is still unknown
  // since power-up is left out.
  reg  [1:0] aon_phase  = 2'd0;   // 0 idle, 1 reference window, 2 judged window
  reg        aon_active = 1'b0;
  wire       aon_clock;

  `include "harness.vh"

  assign aon_clock = clk & aon_active;

  localparam integer RESET_CYCLES    = 16;
  localparam integer OFF_CYCLES      = 128;
  localparam integer SETTLE_CYCLES   = 16;
  localparam integer LATENCY         = 24;
  localparam [23:0]  REGION_PAGE     = 24'h000100;
  localparam integer REGION_PAGES    = 16;

  localparam [11:0] REG_POWER_CMD = 12'h004;
  localparam [11:0] REG_STATUS    = 12'h008;
  localparam [11:0] REG_TIMER     = 12'h01C;
  localparam [11:0] REG_BASE      = 12'h100;
  localparam [11:0] REG_SIZE      = 12'h104;
  localparam [11:0] REG_EXPIRY    = 12'h108;
  localparam [11:0] REG_CTRL      = 12'h10C;

  integer failures = 0;

  task fail(input [8*96:1] message);
    begin
      failures = failures + 1;
      $display("FAIL %0s (cycle %0d)", message, cycle);
    end
  endtask

  integer bit_index;

  // scan_out follows chain tails that no reset reaches (the reset bench reports those), so here it
  // is judged bit by bit like the always-on state, and only until pwr_sw_good returns.
  reg [36:0] scan_reference = 37'd0;
  integer    scan_bits;

  task start_reference;
    begin
      aon_phase      = 2'd1;
      aon_active     = 1'b1;
      scan_reference = {37{1'b1}};
    end
  endtask

  always @(negedge clk) begin
    if (aon_phase == 2'd1)
      for (bit_index = 0; bit_index < 37; bit_index = bit_index + 1)
        if (scan_out[bit_index] === 1'bx || scan_out[bit_index] === 1'bz)
          scan_reference[bit_index] = 1'b0;
    if (aon_phase == 2'd2 && !pwr_sw_good)
      for (bit_index = 0; bit_index < 37; bit_index = bit_index + 1)
        if (scan_reference[bit_index] && (scan_out[bit_index] === 1'bx || scan_out[bit_index] === 1'bz)) begin
          scan_reference[bit_index] = 1'b0;
          $display("PORT_X scan_out[%0d] %0d %b", bit_index, cycle, scan_out[bit_index]);
        end
  end

  always @(state_loss) begin
    if (cycle > 0 && aon_phase == 2'd1) begin
      aon_phase = 2'd2;
      scan_bits = 0;
      for (bit_index = 0; bit_index < 37; bit_index = bit_index + 1)
        scan_bits = scan_bits + scan_reference[bit_index];
      $display("NOTE VDD_SW collapsed at cycle %0d, %0d of 37 scan_out bits judged", cycle, scan_bits);
    end else if (cycle > 0) begin
      fail("VDD_SW collapsed outside a reference window");
    end
  end

  // A slice must come back from a collapse with its state lost, or the clamps are not put to the test.
  always @(posedge rail_on) begin
    #0.01;
    if (collapse_cycle >= 0 && dut.\g_slice[0].u_slice .core_idle !== 1'bx)
      fail("slice 0 kept its state through the collapse");
  end

  // Negative case: one clamp, on rsp_valid of slice 5, passes the slice output whatever its enable.
  initial
    if ($test$plusargs("bypass_clamp")) begin
      force dut.\g_slice[5].u_clamp.g_bit[314].u_and .Y = dut.\g_slice[5].u_clamp.g_bit[314].u_and .A;
      $display("NOTE clamp bit 314 of slice 5 bypassed");
    end

  // POOLED MEMORY
  // A line that was never written back holds {line, sector} in every word of each sector.
  reg [29:0]  pool_line [0:255];
  reg [511:0] pool_data [0:255];
  integer     pool_size = 0;
  integer     pool_index;

  function [127:0] pool_sector(input [29:0] line, input [1:0] sector);
    integer entry;
    begin
      pool_sector = {4{line, sector}};
      for (entry = 0; entry < pool_size; entry = entry + 1)
        if (pool_line[entry] == line)
          pool_sector = pool_data[entry][sector * 128 +: 128];
    end
  endfunction

  task pool_store(input [29:0] line, input [511:0] data);
    begin
      pool_index = pool_size;
      for (bit_index = 0; bit_index < pool_size; bit_index = bit_index + 1)
        if (pool_line[bit_index] == line)
          pool_index = bit_index;
      pool_line[pool_index] = line;
      pool_data[pool_index] = data;
      if (pool_index == pool_size)
        pool_size = pool_size + 1;
    end
  endtask

  // TRANSPORT ENGINE
  // Fills and write acknowledgements leave in request order, LATENCY cycles after the request.
  reg [7:0]  queue_id   [0:63];
  reg [29:0] queue_line [0:63];
  reg        queue_ack  [0:63];
  integer    queue_due  [0:63];
  integer    queue_head = 0;
  integer    queue_tail = 0;
  integer    beat       = 0;
  reg        beat_taken = 1'b0;
  reg [511:0] burst_data;
  integer    burst_beats = 0;
  integer    writebacks  = 0;
  integer    fills       = 0;

  task queue_push(input [7:0] id, input [29:0] line, input ack);
    begin
      queue_id[queue_tail % 64]   = id;
      queue_line[queue_tail % 64] = line;
      queue_ack[queue_tail % 64]  = ack;
      queue_due[queue_tail % 64]  = cycle + LATENCY;
      queue_tail = queue_tail + 1;
    end
  endtask

  always @(negedge clk) begin
    if (mem_req_valid === 1'b1) begin
      if (mem_req_write === 1'b0) begin
        queue_push(mem_req_id, mem_req_addr, 1'b0);
        fills = fills + 1;
      end else begin
        if (mem_req_beat !== burst_beats[1:0])
          fail("writeback beats out of order");
        burst_data[burst_beats * 128 +: 128] = mem_req_wdata;
        burst_beats = burst_beats + 1;
        if (burst_beats == 4) begin
          pool_store(mem_req_addr, burst_data);
          queue_push(mem_req_id, mem_req_addr, 1'b1);
          burst_beats = 0;
          writebacks  = writebacks + 1;
        end
      end
    end

    if (mem_rsp_valid && beat_taken) begin
      if (queue_ack[queue_head % 64] || beat == 3) begin
        queue_head = queue_head + 1;
        beat = 0;
      end else begin
        beat = beat + 1;
      end
    end
    mem_rsp_valid = 1'b0;
    if (queue_head != queue_tail && cycle >= queue_due[queue_head % 64]) begin
      mem_rsp_valid     = 1'b1;
      mem_rsp_id        = queue_id[queue_head % 64];
      mem_rsp_write_ack = queue_ack[queue_head % 64];
      mem_rsp_beat      = queue_ack[queue_head % 64] ? 2'd0 : beat;
      mem_rsp_rdata     = queue_ack[queue_head % 64] ? 128'd0 : pool_sector(queue_line[queue_head % 64], beat);
    end
    beat_taken = mem_rsp_valid && (mem_rsp_ready === 1'b1);
  end

  // HOST
  reg         waiting       [0:255];
  reg         expect_write  [0:255];
  reg [127:0] expect_rdata  [0:255];
  integer     outstanding   = 0;
  integer     responses     = 0;
  integer     waited;
  reg [7:0]   next_id       = 8'd0;

  initial
    for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1)
      waiting[bit_index] = 1'b0;

  always @(negedge clk) begin
    if (host_rsp_valid === 1'b1) begin
      if (^host_rsp_id === 1'bx || !waiting[host_rsp_id]) begin
        fail("response with an unknown or unexpected ID");
      end else begin
        if (host_rsp_err !== 1'b0 || host_rsp_write !== expect_write[host_rsp_id]
            || (!expect_write[host_rsp_id] && host_rsp_rdata !== expect_rdata[host_rsp_id])) begin
          $display("NOTE ID %0d: write %b err %b rdata %h, expected write %b rdata %h", host_rsp_id,
                   host_rsp_write, host_rsp_err, host_rsp_rdata, expect_write[host_rsp_id],
                   expect_rdata[host_rsp_id]);
          fail("wrong host response");
        end
        waiting[host_rsp_id] = 1'b0;
        outstanding = outstanding - 1;
        responses   = responses + 1;
      end
    end
  end

  function [35:4] sector_address(input integer page, input integer line, input integer sector);
    sector_address = {REGION_PAGE + page[23:0], line[5:0], sector[1:0]};
  endfunction

  function [29:0] line_of(input [35:4] address);
    line_of = address[35:6];
  endfunction

  task host_send(input write, input [35:4] address, input [127:0] data, input [127:0] expected);
    begin
      @(negedge clk);
      waiting[next_id]      = 1'b1;
      expect_write[next_id] = write;
      expect_rdata[next_id] = expected;
      outstanding = outstanding + 1;
      host_req_valid = 1'b1;
      host_req_write = write;
      host_req_addr  = address;
      host_req_be    = write ? 16'hFFFF : 16'h0000;
      host_req_wdata = write ? data : 128'd0;
      host_req_id    = next_id;
      next_id = next_id + 1;
      waited = 0;
      while (host_req_ready !== 1'b1 && waited < 4000) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (waited >= 4000)
        fail("host request never taken");
      @(negedge clk);
      host_req_valid = 1'b0;
    end
  endtask

  task host_drain;
    begin
      waited = 0;
      while (outstanding > 0 && waited < 4000) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (outstanding > 0)
        fail("host responses missing");
    end
  endtask

  function [127:0] written(input integer batch, input integer line);
    written = {4{8'hA0 + batch[7:0], 8'h5C, line[7:0], 8'hE1}};
  endfunction

  // REGISTERS AND POWER STATES
  task reg_write(input [11:0] address, input [31:0] data);
    begin
      ahb_access(1'b1, address, data);
      if (ahb_error || ahb_timeout)
        fail("AHB write failed");
    end
  endtask

  task wait_state(input [2:0] wanted, input integer limit);
    integer started;
    begin
      started = cycle;
      ahb_rdata = 32'd0;
      while (ahb_rdata[2:0] !== wanted && cycle - started < limit && !ahb_timeout) begin
        ahb_access(1'b0, REG_STATUS, 32'd0);
        repeat (8)
          @(negedge clk);
      end
      if (ahb_rdata[2:0] !== wanted)
        fail("power state not reached");
    end
  endtask

  // The host port is open when host_req_ready rises with the slices powered.
  task wait_port_open(input integer limit);
    begin
      waited = 0;
      while (host_req_ready !== 1'b1 && waited < limit) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (host_req_ready !== 1'b1)
        fail("host port never opens");
      else
        $display("NOTE host port open at cycle %0d", cycle);
    end
  endtask

  task end_window;
    begin
      repeat (SETTLE_CYCLES)
        @(negedge clk);
      aon_phase  = 2'd0;
      aon_active = 1'b0;
      $display("NOTE always-on state judged until cycle %0d", cycle);
    end
  endtask

  task rail_off_window;
    begin
      wait (!rail_on);
      repeat (OFF_CYCLES / 2)
        @(negedge clk);
      if (host_req_ready !== 1'b0 || mem_req_valid !== 1'b0 || host_rsp_valid !== 1'b0)
        fail("host or memory port active while VDD_SW is off");
      ahb_access(1'b0, REG_STATUS, 32'd0);
      $display("NOTE STATUS reads %h while VDD_SW is off", ahb_rdata);
      repeat (OFF_CYCLES / 2)
        @(negedge clk);
    end
  endtask

  // SEQUENCE
  integer line;
  reg [31:0] timer;

  initial begin
    repeat (4)
      @(posedge clk);
    @(negedge clk);
    judge_ports(18'h1F1FF);
    judge_clk = 1'b1;
    repeat (RESET_CYCLES - 4)
      @(negedge clk);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    @(negedge hclk);
    judge_ports(18'h20C00);
    judge_hclk = 1'b1;
    wait_port_open(4000);

    // Lease over pages REGION_PAGE to REGION_PAGE + 15
    ahb_access(1'b0, REG_TIMER, 32'd0);
    timer = ahb_rdata;
    reg_write(REG_BASE, {8'd0, REGION_PAGE});
    reg_write(REG_SIZE, REGION_PAGES);
    reg_write(REG_EXPIRY, timer + 32'h4000_0000);
    reg_write(REG_CTRL, 32'd1);
    ahb_access(1'b0, REG_CTRL, 32'd0);
    if (ahb_rdata[1:0] !== 2'd1)
      fail("lease grant refused");

    // Traffic to all eight slices before the power-off
    for (line = 0; line < 8; line = line + 1)
      host_send(1'b1, sector_address(0, line, line % 4), written(0, line), 128'd0);
    for (line = 0; line < 8; line = line + 1)
      host_send(1'b0, sector_address(0, line, line % 4), 128'd0, written(0, line));
    for (line = 0; line < 8; line = line + 1)
      host_send(1'b0, sector_address(1, line, 0), 128'd0, pool_sector(line_of(sector_address(1, line, 0)), 2'd0));
    host_drain;
    $display("NOTE first traffic done at cycle %0d: %0d responses, %0d fills, %0d writebacks",
             cycle, responses, fills, writebacks);

    // POWER-OFF AND POWER-ON
    start_reference;
    reg_write(REG_POWER_CMD, 32'd2);
    $display("NOTE power-off command at cycle %0d", cycle);
    rail_off_window;
    if (writebacks < 8)
      fail("power-down flush wrote back fewer than eight lines");
    reg_write(REG_POWER_CMD, 32'd1);
    $display("NOTE power-on command at cycle %0d", cycle);
    wait_port_open(4000);
    end_window;
    if ($test$plusargs("bypass_clamp")) begin
      $display("POWER BENCH STOPPED after the first window");
      $finish;
    end

    // Written data comes back from pooled memory after the power cycle
    for (line = 0; line < 8; line = line + 1)
      host_send(1'b0, sector_address(0, line, line % 4), 128'd0, written(0, line));
    for (line = 0; line < 8; line = line + 1)
      host_send(1'b1, sector_address(2, line, 1), written(1, line), 128'd0);
    for (line = 0; line < 8; line = line + 1)
      host_send(1'b0, sector_address(2, line, 1), 128'd0, written(1, line));
    host_drain;
    $display("NOTE traffic after power-on done at cycle %0d: %0d responses", cycle, responses);

    // POWER LOSS
    // The regulator drops pwr_sw_good without a command, and the rail collapses WARNING_NS later.
    // The dirty lines of page 2 are lost with it and are not read again.
    start_reference;
    regulator_fault = 1'b1;
    $display("NOTE regulator fault at cycle %0d", cycle);
    rail_off_window;
    regulator_fault = 1'b0;
    wait (pwr_sw_good);
    wait_state(3'd4, 2000);
    reg_write(REG_POWER_CMD, 32'd1);
    $display("NOTE power-on command after the loss at cycle %0d", cycle);
    wait_port_open(4000);
    end_window;

    for (line = 0; line < 8; line = line + 1)
      host_send(1'b1, sector_address(3, line, 2), written(2, line), 128'd0);
    for (line = 0; line < 8; line = line + 1)
      host_send(1'b0, sector_address(3, line, 2), 128'd0, written(2, line));
    for (line = 0; line < 8; line = line + 1)
      host_send(1'b0, sector_address(4, line, 3), 128'd0, pool_sector(line_of(sector_address(4, line, 3)), 2'd3));
    host_drain;
    $display("NOTE traffic after the loss done at cycle %0d: %0d responses", cycle, responses);

    list_judged;
    $display("PORT_CHECKED scan_out");
    $display("POWER BENCH DONE at cycle %0d with %0d failures", cycle, failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #8000;
    $display("FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
