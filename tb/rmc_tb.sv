// Self-checking top-level testbench of the remote-memory cache controller.
`timescale 1ns/1ps
module rmc_tb;

  import rmc_pkg::*;
  import rmc_ref_pkg::*;
  import rmc_transport_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_POWER_CMD      = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_EVENTS         = 12'h00C;
  localparam logic [11:0] REG_LOST_COUNT     = 12'h010;
  localparam logic [11:0] REG_FILL_ERR_COUNT = 12'h014;
  localparam logic [11:0] REG_WB_ERR_COUNT   = 12'h018;
  localparam logic [11:0] REG_TIMER          = 12'h01C;
  localparam logic [31:0] ID_VALUE           = 32'h524D_4301;

  localparam int REGION_BASE   = 0;
  localparam int REGION_SIZE   = 4;
  localparam int REGION_EXPIRY = 8;
  localparam int REGION_CTRL   = 12;

  localparam int STATE_OFF           = 0;
  localparam int STATE_POWERING_UP   = 1;
  localparam int STATE_ON            = 2;
  localparam int STATE_POWERING_DOWN = 3;
  localparam int STATE_LOST          = 4;

  localparam int CTRL_GRANT  = 1;
  localparam int CTRL_RENEW  = 2;
  localparam int CTRL_REVOKE = 3;

  // MEASUREMENT GROUPS
  localparam int GROUP_NONE       = 0;
  localparam int GROUP_LATENCY    = 1;
  localparam int GROUP_HIT_STREAM = 2;
  localparam int GROUP_ONE_SLICE  = 3;

  // READY PATTERNS OF THE HOST RESPONSE PORT
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  // The host port stays closed after rst_n while the slices are held in reset (4 cycles) and walk their tags (64 cycles).
  localparam int PORT_CLOSED_EDGES = 4 + 64;

  function automatic logic [11:0] region_register(int slot, int offset);
    return 12'(12'h100 + 16 * slot + offset);
  endfunction

  function automatic sector_t address(int tag, int set, int slice, int sector);
    return make_sector(make_line(tag, set, slice), sector);
  endfunction

  // CLOCKS
  logic clk  = 1'b0;
  logic hclk = 1'b0;
  real  period_ns = 1.176;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock starts 0.37 ns late, so its edges never line up with clk.
  localparam realtime HCLK_START_NS  = 0.37;
  localparam realtime HCLK_PERIOD_NS = 2.5;

  initial begin
    #(HCLK_START_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // First rising edge of hclk at or after a time
  function automatic realtime hclk_edge_after(realtime time_ns);
    longint first_ps;
    longint period_ps;
    longint edges;
    first_ps  = longint'((HCLK_START_NS + HCLK_PERIOD_NS / 2.0) * 1000.0);
    period_ps = longint'(HCLK_PERIOD_NS * 1000.0);
    edges     = (longint'(time_ns * 1000.0) - first_ps + period_ps - 1) / period_ps;
    if (edges < 0)
      edges = 0;
    return realtime'(first_ps + edges * period_ps) / 1000.0;
  endfunction

  // DESIGN PINS
  logic                   rst_n          = 1'b0;
  logic                   hresetn        = 1'b0;

  logic                   host_req_valid = 1'b0;
  logic                   host_req_ready;
  logic                   host_req_write = 1'b0;
  logic [35:4]            host_req_addr  = '0;
  logic [15:0]            host_req_be    = '0;
  logic [127:0]           host_req_wdata = '0;
  logic [7:0]             host_req_id    = '0;

  logic                   host_rsp_valid;
  logic                   host_rsp_ready = 1'b0;
  logic [7:0]             host_rsp_id;
  logic [127:0]           host_rsp_rdata;
  logic                   host_rsp_write;
  logic                   host_rsp_err;

  logic                   mem_req_valid;
  logic                   mem_req_ready  = 1'b0;
  logic                   mem_req_write;
  logic [35:6]            mem_req_addr;
  logic [7:0]             mem_req_id;
  logic [1:0]             mem_req_beat;
  logic [127:0]           mem_req_wdata;

  logic                   mem_rsp_valid     = 1'b0;
  logic                   mem_rsp_ready;
  logic [7:0]             mem_rsp_id        = '0;
  logic [1:0]             mem_rsp_beat      = '0;
  logic                   mem_rsp_write_ack = 1'b0;
  logic                   mem_rsp_err       = 1'b0;
  logic [127:0]           mem_rsp_rdata     = '0;

  logic                   ahb_hsel   = 1'b0;
  logic [11:0]            ahb_haddr  = '0;
  logic [1:0]             ahb_htrans = 2'b00;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize  = 3'd2;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;

  logic                   pwr_sw_en;
  logic                   pwr_sw_good = 1'b0;

  logic [SCAN_CHAINS-1:0] scan_out;

  // DESIGN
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
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .pwr_sw_en         (pwr_sw_en),
    .pwr_sw_good       (pwr_sw_good),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ({SCAN_CHAINS{1'b0}}),
    .scan_out          (scan_out)
  );

  // RESET DRIVERS
  // Test code only requests a reset, and these processes change the pins on the falling edge, so that the
  // design's logic and the bench's monitors both see the change at the next rising edge.
  bit core_reset_request   = 1'b1;
  bit fabric_reset_request = 1'b1;

  always @(negedge clk)
    rst_n <= !core_reset_request;

  always @(negedge hclk)
    hresetn <= !fabric_reset_request;

  // MODELS
  rmc_random    random;
  rmc_pool      pool;
  rmc_ref_model model;
  rmc_transport transport;
  rmc_random    transport_random;

  string  test_name = "workload";
  int     seed      = 1;
  int     errors    = 0;
  longint cycle     = 0;

  bit stopping = 1'b0;

  function automatic void fail(string message);
    if (stopping)
      return;
    $display("CHECK FAIL cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    errors++;
    if (errors >= 20) begin
      stopping = 1'b1;
      $display("too many failures, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // HOST REQUEST QUEUE
  typedef struct {
    bit      write;
    sector_t sector;
    enable_t be;
    data_t   wdata;
    int      gap;                      // idle cycles before the request is offered
    int      group;
  } host_item_t;

  host_item_t host_queue[$];
  host_item_t offer;
  bit         offer_valid   = 1'b0;
  int         offer_id      = 0;
  bit         driver_paused = 1'b0;
  int         current_group = GROUP_NONE;

  // SCOREBOARD STATE
  typedef struct {
    bit       busy;
    bit       write;
    sector_t  sector;
    enable_t  be;
    data_t    wdata;
    longint   accept_cycle;
    longint   arrival;
    outcome_t lease;
    int       group;
  } request_t;

  request_t requests [256];
  bit       id_busy [256];
  longint   quarantine_until [256];
  int       next_id             = 0;
  longint   next_arrival       = 0;
  int       outstanding         = 0;
  longint   accepted_total      = 0;
  longint   responses_total     = 0;
  longint   error_responses     = 0;
  bit       loss_pending        = 1'b0;
  int       lost_requests       = 0;

  // MEASUREMENTS
  int     latency_max        = 0;
  int     latency_idle_max   = 0;
  int     group_responses    = 0;
  longint group_first_cycle  = -1;
  longint group_last_cycle   = -1;

  // PORT RULE STATE
  int     reset_edges        = 0;
  longint run_edges          = 0;
  longint reset_release_cycle = 0;
  bit     rst_n_before       = 1'b0;   // rst_n at the edge before
  string  bench_fault        = "";     // +bench_fault=NAME makes one check expect a wrong value
  bit     ready_fault_done   = 1'b0;

  // ACCESSES IN THE FIRST CYCLE AFTER RST_N
  // At the last edge of an armed reset the host driver offers a read and the memory port a stray fill
  // beat with an error, for a slice that the sequencer still holds in reset, so that both are seen in
  // the first cycle after the reset.
  bit      release_offer_armed = 1'b0;
  bit      release_edge        = 1'b0;
  bit      release_check       = 1'b0;
  sector_t release_sector      = '0;
  int      release_offers      = 0;
  bit      stray_active        = 1'b0;
  logic [7:0] stray_id         = '0;
  int     rsp_ready_mode     = READY_ALWAYS;
  int     rsp_ready_percent  = 100;
  bit     rsp_stalled        = 1'b0;
  logic [137:0] rsp_stalled_payload;
  bit     mreq_stalled       = 1'b0;
  logic [163:0] mreq_stalled_payload;
  bit     pwr_sw_en_seen     = 1'b1;
  bit     rail_down_pending  = 1'b0;
  int     good_low_edges     = 0;
  bit     orderly_power_off  = 1'b0;
  int     transport_errors_seen = 0;

  // ID ALLOCATION
  function automatic bit allocate_id(output int id);
    for (int step = 0; step < 256; step++) begin
      int candidate;
      candidate = (next_id + step) % 256;
      if (!id_busy[candidate] && quarantine_until[candidate] <= cycle) begin
        id_busy[candidate] = 1'b1;
        next_id = (candidate + 1) % 256;
        id = candidate;
        return 1'b1;
      end
    end
    id = 0;
    return 1'b0;
  endfunction

  // Dropped IDs are kept out of use for a while, so that a late response to a dropped request cannot pass as a new one.
  function automatic int drop_requests(string reason);
    int dropped;
    dropped = 0;
    for (int id = 0; id < 256; id++) begin
      if (requests[id].busy) begin
        if (requests[id].write)
          model.write_ended(line_of(requests[id].sector), cycle);
        requests[id].busy    = 1'b0;
        id_busy[id]          = 1'b0;
        quarantine_until[id] = cycle + 5000;
        dropped++;
      end
    end
    outstanding = 0;
    if (dropped > 0)
      note($sformatf("%0d requests dropped by %s", dropped, reason));
    return dropped;
  endfunction

  function automatic bit sector_busy(sector_t sector);
    for (int id = 0; id < 256; id++)
      if (requests[id].busy && requests[id].sector == sector)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int busy_in_pages(longint first_page, longint last_page);
    int count;
    count = 0;
    for (int id = 0; id < 256; id++)
      if (requests[id].busy && page_of(requests[id].sector) >= first_page && page_of(requests[id].sector) <= last_page)
        count++;
    return count;
  endfunction

  // After a power loss the requests still waiting are lost and the cache is empty, so the model restarts from the pool.
  function automatic void settle_loss();
    if (!loss_pending)
      return;
    lost_requests = drop_requests("the power loss");
    model.rebase();
    loss_pending = 1'b0;
  endfunction

  // SCOREBOARD
  function automatic bit fill_error_allowed(request_t request);
    line_t line;
    line = line_of(request.sector);
    if (!transport.failed_fill_cycle.exists(line))
      return 1'b0;
    return request.accept_cycle <= transport.failed_fill_cycle[line] + 8;
  endfunction

  function automatic void scoreboard_accept(host_item_t item, int id);
    request_t request;
    settle_loss();
    request.busy         = 1'b1;
    request.write        = item.write;
    request.sector       = item.sector;
    request.be           = item.be;
    request.wdata        = item.wdata;
    request.accept_cycle = cycle;
    request.arrival     = next_arrival++;
    request.lease        = OUTCOME_EITHER;
    request.group        = item.group;
    requests[id]         = request;
    if (item.write)
      model.write_accepted(line_of(item.sector));
    outstanding++;
    accepted_total++;
  endfunction

  function automatic void scoreboard_response(int id, bit write, bit err, data_t rdata);
    request_t request;
    data_t    expected;
    int       latency;

    if (!requests[id].busy) begin
      fail($sformatf("response with ID 0x%02h (write %0d, err %0d) but no request with that ID is waiting",
                     id, write, err));
      return;
    end
    request = requests[id];
    request.lease = model.outcome(page_of(request.sector), request.accept_cycle, cycle);

    for (int other = 0; other < 256; other++)
      if (other != id && requests[other].busy && requests[other].sector == request.sector
          && requests[other].arrival < request.arrival)
        fail($sformatf("response to ID 0x%02h for sector 0x%08h overtakes ID 0x%02h, accepted earlier for the same sector",
                       id, request.sector, other));

    if (write !== request.write)
      fail($sformatf("response to ID 0x%02h has write %0d, request had %0d", id, write, request.write));

    if (err) begin
      error_responses++;
      if (request.lease == OUTCOME_OK && !fill_error_allowed(request))
        fail($sformatf("error response to ID 0x%02h (%s sector 0x%08h, accepted cycle %0d) inside an active lease",
                       id, request.write ? "write" : "read", request.sector, request.accept_cycle));
      if (rdata !== '0)
        fail($sformatf("error response to ID 0x%02h carries nonzero data", id));
    end else begin
      if (request.lease == OUTCOME_ERR)
        fail($sformatf("response to ID 0x%02h (%s sector 0x%08h, accepted cycle %0d) without error, but no lease covers it",
                       id, request.write ? "write" : "read", request.sector, request.accept_cycle));
      if (request.write) begin
        if (rdata !== '0)
          fail($sformatf("write response to ID 0x%02h carries nonzero data", id));
        model.commit_write(request.sector, request.be, request.wdata);
      end else begin
        expected = model.value(request.sector);
        if (rdata !== expected)
          fail($sformatf("read of sector 0x%08h (ID 0x%02h, accepted cycle %0d) returned %032h, expected %032h",
                         request.sector, id, request.accept_cycle, rdata, expected));
      end
    end

    latency = int'(cycle - request.accept_cycle);
    if (!request.write && !err && rsp_ready_mode == READY_ALWAYS) begin
      if (request.group == GROUP_LATENCY && latency > latency_idle_max)
        latency_idle_max = latency;
      if ((request.group == GROUP_LATENCY || request.group == GROUP_HIT_STREAM) && latency > latency_max)
        latency_max = latency;
    end
    if (request.group != GROUP_NONE && request.group == current_group) begin
      group_responses++;
      if (group_first_cycle < 0)
        group_first_cycle = cycle;
      group_last_cycle = cycle;
    end

    if (request.write)
      model.write_ended(line_of(request.sector), cycle);
    requests[id].busy = 1'b0;
    id_busy[id]       = 1'b0;
    outstanding--;
    responses_total++;
  endfunction

  // HOST DRIVER
  task automatic host_driver();
    if (offer_valid && rst_n && host_req_ready) begin
      scoreboard_accept(offer, offer_id);
      offer_valid = 1'b0;
    end

    if (release_edge && !offer_valid) begin
      int id;
      if (allocate_id(id)) begin
        offer.write  = 1'b0;
        offer.sector = release_sector;
        offer.be     = '0;
        offer.wdata  = '0;
        offer.gap    = 0;
        offer.group  = GROUP_NONE;
        offer_id     = id;
        offer_valid  = 1'b1;
      end
    end

    if (!offer_valid && !driver_paused && host_queue.size() > 0) begin
      if (host_queue[0].gap > 0) begin
        host_queue[0].gap--;
      end else begin
        int id;
        if (allocate_id(id)) begin
          offer       = host_queue.pop_front();
          offer_id    = id;
          offer_valid = 1'b1;
        end
      end
    end

    host_req_valid <= offer_valid;
    if (offer_valid) begin
      host_req_write <= offer.write;
      host_req_addr  <= offer.sector;
      host_req_be    <= offer.write ? offer.be : 16'h0;
      host_req_wdata <= offer.write ? offer.wdata : '0;
      host_req_id    <= 8'(offer_id);
    end
  endtask

  // HOST RESPONSE MONITOR
  task automatic host_monitor();
    logic [137:0] payload;
    payload = {host_rsp_id, host_rsp_write, host_rsp_err, host_rsp_rdata};

    if (rst_n && rsp_stalled) begin
      if (!host_rsp_valid)
        fail("host_rsp_valid fell before its transfer");
      else if (payload !== rsp_stalled_payload)
        fail("host response payload changed before its transfer");
    end
    rsp_stalled         = rst_n && host_rsp_valid && !host_rsp_ready;
    rsp_stalled_payload = payload;

    if (rst_n && host_rsp_valid && host_rsp_ready)
      scoreboard_response(int'(host_rsp_id), host_rsp_write, host_rsp_err, host_rsp_rdata);

    case (rsp_ready_mode)
      READY_RANDOM: host_rsp_ready <= random.chance(rsp_ready_percent);
      READY_LOW:    host_rsp_ready <= 1'b0;
      default:      host_rsp_ready <= 1'b1;
    endcase
  endtask

  // MEMORY PORT
  task automatic memory_edge();
    logic [163:0] payload;
    payload = {mem_req_write, mem_req_addr, mem_req_id, mem_req_beat, mem_req_wdata};
    if (rst_n && mreq_stalled) begin
      if (!mem_req_valid)
        fail("mem_req_valid fell before its transfer");
      else if (payload !== mreq_stalled_payload)
        fail("memory request payload changed before its transfer");
    end
    mreq_stalled         = rst_n && mem_req_valid && !mem_req_ready;
    mreq_stalled_payload = payload;

    transport.step(cycle, rst_n, mem_req_valid, mem_req_write, mem_req_addr, mem_req_id,
                   mem_req_beat, mem_req_wdata, mem_rsp_ready);
    if (transport.errors != transport_errors_seen) begin
      errors += transport.errors - transport_errors_seen;
      transport_errors_seen = transport.errors;
      if (errors >= 20)
        fail("transport checks failed");
    end

    // Stray beat of the first cycle after rst_n, held until taken
    if (stray_active && rst_n && mem_rsp_ready) begin
      stray_active = 1'b0;
      note($sformatf("stray memory beat of ID 0x%02h taken %0d cycles after rst_n", stray_id, run_edges));
    end
    if (release_edge)
      stray_active = 1'b1;
    if (stray_active && transport.rsp_valid)
      fail("the transport offers a beat while the stray beat is held");

    mem_req_ready <= transport.req_ready;
    if (stray_active) begin
      mem_rsp_valid     <= 1'b1;
      mem_rsp_id        <= stray_id;
      mem_rsp_beat      <= 2'd0;
      mem_rsp_write_ack <= 1'b0;
      mem_rsp_err       <= 1'b1;
      mem_rsp_rdata     <= {4{32'hBAD0_5EED}};
    end else begin
      mem_rsp_valid     <= transport.rsp_valid;
      mem_rsp_id        <= 8'(transport.rsp.id);
      mem_rsp_beat      <= 2'(transport.rsp.beat);
      mem_rsp_write_ack <= transport.rsp.ack;
      mem_rsp_err       <= transport.rsp.err;
      mem_rsp_rdata     <= transport.rsp.data;
    end
  endtask

  // RESET AND POWER RULES
  task automatic port_rules();
    if (!rst_n) begin
      reset_edges++;
      run_edges = 0;
    end else begin
      reset_edges = 0;
      run_edges++;
    end

    release_edge = release_offer_armed && !rst_n && !core_reset_request;
    if (release_edge) begin
      release_offer_armed = 1'b0;
      release_check       = 1'b1;
      release_offers++;
      stray_id = 8'({3'((3 * release_offers + 2) % 8), 5'(release_offers % 4)});
    end
    if (rst_n && run_edges == 1 && release_check) begin
      release_check = 1'b0;
      if (host_req_valid !== 1'b1)
        fail("no host request is offered in the first cycle after rst_n");
      if (mem_rsp_valid !== 1'b1)
        fail("no memory response beat is offered in the first cycle after rst_n");
      note($sformatf("host read of sector 0x%08h and memory beat of ID 0x%02h offered in the first cycle after rst_n",
                     host_req_addr, mem_rsp_id));
    end

    if (!rst_n && reset_edges >= 2 && pwr_sw_en !== 1'b1)
      fail("pwr_sw_en is not 1 during rst_n");

    // Ready outputs
    // Both are registers on the port's rst_n, so each follows rst_n of the edge before: mem_rsp_ready
    // equals it, and host_req_ready is 0 after a reset edge and while the port stays closed for the
    // slice reset and the init walk.
    if (cycle >= 2) begin
      logic mem_ready_expected;
      bit   host_must_close;
      bit   wrong;
      mem_ready_expected = rst_n_before;
      host_must_close    = !rst_n_before || (rst_n && run_edges <= PORT_CLOSED_EDGES);
      wrong = 1'b0;
      if (rst_n && run_edges == 1 && !ready_fault_done && (bench_fault == "mem_rsp_ready" || bench_fault == "host_req_ready")) begin
        wrong            = 1'b1;
        ready_fault_done = 1'b1;
        note($sformatf("bench fault %s: a wrong ready value is expected in this cycle", bench_fault));
      end
      if (wrong && bench_fault == "mem_rsp_ready")
        mem_ready_expected = !mem_ready_expected;
      if (mem_rsp_ready !== mem_ready_expected)
        fail($sformatf("mem_rsp_ready is %b, expected %b (rst_n %b now, %b at the edge before, %0d cycles out of reset)",
                       mem_rsp_ready, mem_ready_expected, rst_n, rst_n_before, run_edges));
      if (wrong && bench_fault == "host_req_ready") begin
        if (host_req_ready !== 1'b1)
          fail($sformatf("host_req_ready is %b, expected 1 (rst_n %b now, %b at the edge before, %0d cycles out of reset)",
                         host_req_ready, rst_n, rst_n_before, run_edges));
      end else if (host_must_close && host_req_ready !== 1'b0) begin
        fail($sformatf("host_req_ready is %b, expected 0 (rst_n %b now, %b at the edge before, %0d cycles out of reset)",
                       host_req_ready, rst_n, rst_n_before, run_edges));
      end
    end
    rst_n_before = rst_n;

    good_low_edges = pwr_sw_good ? 0 : good_low_edges + 1;
    if (rst_n && run_edges >= 2) begin
      if (pwr_sw_en_seen && !pwr_sw_en) begin
        rail_down_pending = 1'b1;
        if (orderly_power_off) begin
          if (outstanding != 0)
            fail($sformatf("pwr_sw_en fell with %0d accepted host requests unanswered", outstanding));
          if (transport.busy_transactions() != 0)
            fail($sformatf("pwr_sw_en fell with %0d memory transactions unanswered", transport.busy_transactions()));
        end
      end
      if (!pwr_sw_en_seen && pwr_sw_en) begin
        if (rail_down_pending && good_low_edges < 2)
          fail("pwr_sw_en rose again before pwr_sw_good was seen at 0");
        rail_down_pending = 1'b0;
      end
      if (good_low_edges >= 8 && host_req_ready)
        fail("host_req_ready is 1 while pwr_sw_good is 0");
    end
    pwr_sw_en_seen = (pwr_sw_en === 1'b1);
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    port_rules();
    host_monitor();
    host_driver();
    memory_edge();
  end

`ifdef RMC_BENCH_PROBES
  // HELD OPERANDS OF LEASE REGISTER ACCESSES
  // RTL only, because a netlist has no such hierarchy. The lease unit decides a register access from
  // the selected region's operands registered in the DECODE cycle, which is right only while no region
  // word changes between DECODE and ACCESS. Every lease access strobe is held to the operands selected
  // in its own cycle, and every renew to the expiry compare of its own cycle.
  longint held_strobes        = 0;
  longint held_renews         = 0;
  longint held_field_writes [4];
  longint held_field_reads [4];
  longint held_grants         = 0;
  longint held_refused        = 0;
  longint held_renews_passed  = 0;
  longint held_renews_ahead   = 0;
  bit     held_forced         = 1'b0;
  int     held_fault_strobe   = 1;
  logic   held_forced_past    = 1'b0;

  function automatic bit lease_access();
    return (dut.u_registers.phase.name() == "ACCESS") && dut.u_registers.region_word;
  endfunction

  function automatic bit renew_strobe();
    return dut.u_lease.reg_write && (dut.u_lease.reg_field == 2'd3) && (dut.u_lease.reg_wdata[1:0] == 2'd2);
  endfunction

  function automatic bit renew_passed();
    return $signed(dut.u_lease.timer - dut.u_lease.selected_expiry) >= 0;
  endfunction

  always @(posedge clk) begin
    if (rst_n && lease_access()) begin
      string where;
      int    field;
      field = int'(dut.u_lease.reg_field);
      where = $sformatf("%s of region %0d field %0d", dut.u_registers.write ? "write" : "read",
                        dut.u_lease.reg_region, field);
      held_strobes++;
      if (dut.u_registers.write)
        held_field_writes[field]++;
      else
        held_field_reads[field]++;
      if (dut.u_lease.selected_region !== dut.u_lease.reg_region)
        fail($sformatf("held operands: %s selects region %0d", where, dut.u_lease.selected_region));
      if (dut.u_lease.held_base !== dut.u_lease.selected_base)
        fail($sformatf("held operands: held_base 0x%h, selected_base 0x%h at the %s", dut.u_lease.held_base,
                       dut.u_lease.selected_base, where));
      if (dut.u_lease.held_last !== dut.u_lease.selected_last)
        fail($sformatf("held operands: held_last 0x%h, selected_last 0x%h at the %s", dut.u_lease.held_last,
                       dut.u_lease.selected_last, where));
      if (dut.u_lease.held_size !== dut.u_lease.selected_size)
        fail($sformatf("held operands: held_size 0x%h, selected_size 0x%h at the %s", dut.u_lease.held_size,
                       dut.u_lease.selected_size, where));
      if (dut.u_lease.held_expiry !== dut.u_lease.selected_expiry)
        fail($sformatf("held operands: held_expiry 0x%h, selected_expiry 0x%h at the %s", dut.u_lease.held_expiry,
                       dut.u_lease.selected_expiry, where));
      if (dut.u_registers.write && field == 3 && dut.u_lease.reg_wdata[1:0] == 2'd1)
        held_grants++;
    end

    if (rst_n && renew_strobe()) begin
      held_renews++;
      if (dut.u_lease.region_active[dut.u_lease.reg_region]) begin
        if (renew_passed())
          held_renews_passed++;
        else
          held_renews_ahead++;
      end
      if (dut.u_lease.grant_past !== renew_passed())
        fail($sformatf("held operands: grant_past %b at the renew of region %0d, timer 0x%08h, expiry 0x%08h",
                       dut.u_lease.grant_past, dut.u_lease.reg_region, dut.u_lease.timer, dut.u_lease.selected_expiry));
    end

    if (rst_n && dut.u_lease.grant_refused)
      held_refused++;
  end

  // Bench faults: one operand forced wrong through the access cycle of one strobe
  always @(negedge clk) begin
    if (held_forced) begin
      release dut.u_lease.held_base;
      release dut.u_lease.held_last;
      release dut.u_lease.held_size;
      release dut.u_lease.held_expiry;
      release dut.u_lease.grant_past;
      held_forced = 1'b0;
    end else if (rst_n && lease_access() && held_strobes == held_fault_strobe - 1) begin
      held_forced = 1'b1;
      case (bench_fault)
        "held_base":   force dut.u_lease.held_base = ~dut.u_lease.selected_base;
        "held_last":   force dut.u_lease.held_last = ~dut.u_lease.selected_last;
        "held_size":   force dut.u_lease.held_size = ~dut.u_lease.selected_size;
        "held_expiry": force dut.u_lease.held_expiry = ~dut.u_lease.selected_expiry;
        default:       held_forced = 1'b0;
      endcase
    end else if (rst_n && renew_strobe() && held_renews == held_fault_strobe - 1 && bench_fault == "grant_past") begin
      held_forced      = 1'b1;
      held_forced_past = !renew_passed();
      force dut.u_lease.grant_past = held_forced_past;
    end
    if (held_forced)
      note($sformatf("bench fault %s forced at this access", bench_fault));
  end

  function automatic void held_report();
    $display("held operands checked at %0d lease access strobes and %0d renews", held_strobes, held_renews);
    $display("  writes base %0d, size %0d, expiry %0d, control %0d (grants %0d, refused %0d)",
             held_field_writes[0], held_field_writes[1], held_field_writes[2], held_field_writes[3], held_grants, held_refused);
    $display("  reads base %0d, size %0d, expiry %0d, control %0d", held_field_reads[0], held_field_reads[1],
             held_field_reads[2], held_field_reads[3]);
    $display("  renews of an active region with the expiry passed %0d, ahead %0d", held_renews_passed, held_renews_ahead);
    if (held_strobes == 0)
      fail("held operands: no lease access strobe was checked");

    // The lease test is written to reach every kind of access.
    if (test_name == "lease") begin
      for (int field = 0; field < 4; field++) begin
        if (held_field_writes[field] == 0)
          fail($sformatf("held operands: no write of field %0d was checked", field));
        if (held_field_reads[field] == 0)
          fail($sformatf("held operands: no read of field %0d was checked", field));
      end
      if (held_grants == 0 || held_refused == 0)
        fail("held operands: no grant, or no refused grant, was checked");
      if (held_renews_passed == 0 || held_renews_ahead == 0)
        fail("held operands: no renew with the expiry passed, or none with it ahead, was checked");
    end
  endfunction
`endif

`ifdef RMC_BENCH_PROBES
  // CROSSING DELAY
  // +crossing_delay_ps=D delays every wire between the AHB slave and the register block by D, as
  // transport delay, in both directions (RTL only, through forces on the receiving ports). The
  // constraints bound these paths by one clk period.
  typedef struct {
    realtime     due;
    logic [44:0] value;
  } crossing_change_t;

  int               crossing_delay_ps = 0;
  crossing_change_t to_core[$];
  crossing_change_t to_fabric[$];
  logic [44:0]      core_side   = '0;    // {req, link, word, write, wdata} as the register block sees them
  logic [44:0]      fabric_side = '0;    // {ack, link echo, error, rdata} as the AHB slave sees them
  longint           crossing_skewed = 0;

  function automatic logic [44:0] fabric_wires();
    return {dut.u_ahb_slave.bridge_req, dut.u_ahb_slave.bridge_link, dut.u_ahb_slave.bridge_word,
            dut.u_ahb_slave.bridge_write, dut.u_ahb_slave.bridge_wdata};
  endfunction

  function automatic logic [44:0] core_wires();
    return {10'd0, dut.u_registers.bridge_ack, dut.u_registers.bridge_link_ack, dut.u_registers.bridge_error,
            dut.u_registers.bridge_rdata};
  endfunction

  always @(dut.u_ahb_slave.bridge_req or dut.u_ahb_slave.bridge_link or dut.u_ahb_slave.bridge_word
           or dut.u_ahb_slave.bridge_write or dut.u_ahb_slave.bridge_wdata)
    if (crossing_delay_ps > 0)
      to_core.push_back('{$realtime + crossing_delay_ps / 1000.0, fabric_wires()});

  always @(dut.u_registers.bridge_ack or dut.u_registers.bridge_link_ack or dut.u_registers.bridge_error
           or dut.u_registers.bridge_rdata)
    if (crossing_delay_ps > 0)
      to_fabric.push_back('{$realtime + crossing_delay_ps / 1000.0, core_wires()});

  initial forever begin
    wait (to_core.size() > 0);
    if (to_core[0].due > $realtime)
      #(to_core[0].due - $realtime);
    core_side = to_core[0].value;
    void'(to_core.pop_front());
  end

  initial forever begin
    wait (to_fabric.size() > 0);
    if (to_fabric[0].due > $realtime)
      #(to_fabric[0].due - $realtime);
    fabric_side = to_fabric[0].value;
    void'(to_fabric.pop_front());
  end

  task automatic crossing_start();
    if (!$value$plusargs("crossing_delay_ps=%d", crossing_delay_ps) || crossing_delay_ps <= 0)
      return;
    core_side   = fabric_wires();
    fabric_side = core_wires();
    force dut.u_registers.bridge_req      = core_side[44];
    force dut.u_registers.bridge_link     = core_side[43];
    force dut.u_registers.bridge_word     = core_side[42:33];
    force dut.u_registers.bridge_write    = core_side[32];
    force dut.u_registers.bridge_wdata    = core_side[31:0];
    force dut.u_ahb_slave.bridge_ack      = fabric_side[34];
    force dut.u_ahb_slave.bridge_link_ack = fabric_side[33];
    force dut.u_ahb_slave.bridge_error    = fabric_side[32];
    force dut.u_ahb_slave.bridge_rdata    = fabric_side[31:0];
    note($sformatf("crossing wires delayed by %0d ps", crossing_delay_ps));
  endtask

  // The forces must show: the request seen by the register block lags the slave's
  always @(posedge clk)
    if (crossing_delay_ps > 0 && dut.u_registers.bridge_req !== dut.u_ahb_slave.bridge_req)
      crossing_skewed++;
`endif

  // REGULATOR
  real regulator_rise_ns = 300.0;
  real regulator_fall_ns = 200.0;
  bit  regulator_fault   = 1'b0;

  // The regulator looks at its enable every 4.3 ns, a step that keeps pwr_sw_good unaligned to either clock.
  initial begin
    real waited;
    bit  target;
    waited = 0.0;
    forever begin
      #4.3;
      target = (pwr_sw_en === 1'b1) && !regulator_fault;
      if (regulator_fault && pwr_sw_good) begin
        pwr_sw_good = 1'b0;
        waited      = 0.0;
      end else if (target != pwr_sw_good) begin
        waited = waited + 4.3;
        if (waited >= (target ? regulator_rise_ns : regulator_fall_ns)) begin
          pwr_sw_good = target;
          waited      = 0.0;
        end
      end else begin
        waited = 0.0;
      end
    end
  end

  // AHB-LITE MASTER
  // One process owns the bus and serves queued accesses in order, so every caller shares a single copy of the transfer code.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    bit          release_reset;
  } ahb_job_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    longint      start_cycle;
    longint      end_cycle;
  } ahb_result_t;

  ahb_job_t    ahb_jobs[$];
  ahb_result_t ahb_results[int];
  int          ahb_issued      = 0;
  int          ahb_done        = 0;
  longint      ahb_start_cycle = 0;
  longint      ahb_end_cycle   = 0;

  // With release_reset set, hresetn rises on the edge that presents the address phase, so the access lands in the first cycle after the reset.
  initial begin
    ahb_job_t    job;
    ahb_result_t result;
    bit          first_error;
    int          waited;
    forever begin
      while (ahb_jobs.size() == 0)
        @(posedge hclk);
      job = ahb_jobs.pop_front();
      result.rdata   = '0;
      result.error   = 1'b0;
      result.aborted = 1'b0;
      if (!job.release_reset)
        while (!hresetn)
          @(posedge hclk);

      @(posedge hclk);
      result.start_cycle = cycle;
      if (job.release_reset)
        fabric_reset_request = 1'b0;
      ahb_hsel   <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr  <= job.address;
      ahb_hwrite <= job.write;
      ahb_hsize  <= job.size;

      waited = 0;
      do begin
        @(posedge hclk);
        waited++;
      end while (!ahb_hreadyout && hresetn && waited < 1000);
      ahb_hsel   <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= job.wdata;

      first_error = 1'b0;
      waited      = 0;
      forever begin
        @(posedge hclk);
        if (!hresetn) begin
          result.aborted = 1'b1;
          ahb_hsel   <= 1'b0;
          ahb_htrans <= 2'b00;
          break;
        end
        if (ahb_hreadyout) begin
          result.error = ahb_hresp;
          result.rdata = ahb_hrdata;
          if (ahb_hresp && !first_error)
            fail($sformatf("AHB ERROR at 0x%03h ends without its first cycle", job.address));
          break;
        end
        if (ahb_hresp)
          first_error = 1'b1;
        else if (first_error)
          fail($sformatf("AHB ERROR at 0x%03h is not followed by its second cycle", job.address));
        waited++;
        if (waited > 4000) begin
          fail($sformatf("AHB access to 0x%03h never completes", job.address));
          break;
        end
      end
      result.end_cycle = cycle;
      ahb_done++;
      ahb_results[ahb_done] = result;
    end
  end

  // PIPELINED AHB SEQUENCES
  // Each address phase overlaps the last cycle of the data phase before it, as a pipelined master
  // drives the bus. A sequence drives the pins while the master above is idle, and its first address
  // phase starts at the hclk edge chain_first_ns. The pins change 100 ps after the edge, because the
  // simulator let the slave's flops at that edge see nonblocking writes made by this process.
  ahb_job_t    chain_jobs[$];
  ahb_result_t chain_results[$];
  realtime     chain_first_ns = 0.0;
  bit          chain_running  = 1'b0;

  initial forever begin
    longint accepted[$];
    wait (chain_running);
    chain_results.delete();
    accepted.delete();
    do
      @(posedge hclk);
    while ($realtime < chain_first_ns - 0.0005);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = chain_jobs[0].address;
    ahb_hwrite = chain_jobs[0].write;
    ahb_hsize  = chain_jobs[0].size;

    for (int i = 0; i <= chain_jobs.size(); i++) begin
      ahb_result_t result;
      bit          first_error;
      int          waited;
      first_error = 1'b0;
      waited      = 0;
      forever begin
        @(posedge hclk);
        if (ahb_hreadyout)
          break;
        if (ahb_hresp)
          first_error = 1'b1;
        else if (first_error)
          fail($sformatf("AHB ERROR in access %0d of a sequence is not followed by its second cycle", i - 1));
        waited++;
        if (waited > 4000) begin
          fail($sformatf("access %0d of a pipelined AHB sequence never completes", i - 1));
          break;
        end
      end

      if (i > 0) begin
        if (ahb_hresp && !first_error)
          fail($sformatf("AHB ERROR at 0x%03h ends without its first cycle", chain_jobs[i - 1].address));
        result.error       = ahb_hresp;
        result.rdata       = ahb_hrdata;
        result.aborted     = 1'b0;
        result.start_cycle = accepted[i - 1];
        result.end_cycle   = cycle;
        chain_results.push_back(result);
      end

      if (i < chain_jobs.size()) begin
        accepted.push_back(cycle);
        #0.1;
        ahb_hwdata = chain_jobs[i].wdata;
        if (i + 1 < chain_jobs.size()) begin
          ahb_haddr  = chain_jobs[i + 1].address;
          ahb_hwrite = chain_jobs[i + 1].write;
          ahb_hsize  = chain_jobs[i + 1].size;
        end else begin
          ahb_hsel   = 1'b0;
          ahb_htrans = 2'b00;
        end
      end
    end
    chain_running = 1'b0;
  end

  // TEST SEQUENCES
  // Test code lives in a class, so its tasks are compiled once each and not expanded at every call.
  class rmc_bench;

    task ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                input logic [2:0] size, input bit release_reset,
                                output logic [31:0] rdata, output bit error);
      ahb_job_t job;
      int ticket;
      job.write         = write;
      job.address       = address;
      job.wdata         = wdata;
      job.size          = size;
      job.release_reset = release_reset;
      ahb_issued++;
      ticket = ahb_issued;
      ahb_jobs.push_back(job);
      while (ahb_done < ticket)
        @(posedge hclk);
      rdata           = ahb_results[ticket].rdata;
      error           = ahb_results[ticket].error;
      ahb_start_cycle = ahb_results[ticket].start_cycle;
      ahb_end_cycle   = ahb_results[ticket].end_cycle;
      ahb_results.delete(ticket);
    endtask

    task reg_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit error;
      ahb_transfer(1'b1, address, data, 3'd2, 1'b0, unused, error);
      if (error)
        fail($sformatf("AHB write of 0x%08h to 0x%03h got ERROR", data, address));
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data);
      bit error;
      ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b0, data, error);
      if (error)
        fail($sformatf("AHB read of 0x%03h got ERROR", address));
    endtask

    task reg_expect_error(bit write, logic [11:0] address, logic [2:0] size);
      logic [31:0] data;
      bit error;
      ahb_transfer(write, address, 32'hFFFF_FFFF, size, 1'b0, data, error);
      if (!error)
        fail($sformatf("AHB %s of 0x%03h with size %0d did not end with ERROR", write ? "write" : "read", address, size));
    endtask

    task reg_check(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
    endtask

    // PIPELINED AHB SEQUENCES
    function ahb_job_t access(bit write, logic [11:0] address, logic [31:0] wdata = 32'h0);
      ahb_job_t job;
      job.write         = write;
      job.address       = address;
      job.wdata         = wdata;
      job.size          = 3'd2;
      job.release_reset = 1'b0;
      return job;
    endfunction

    task ahb_chain(input ahb_job_t jobs[$], input realtime start_ns, output ahb_result_t results[$]);
      if (ahb_jobs.size() != 0 || ahb_done != ahb_issued)
        fail("pipelined AHB sequence started while the AHB master is busy");
      chain_jobs     = jobs;
      chain_first_ns = start_ns;
      chain_running  = 1'b1;
      wait (!chain_running);
      results = chain_results;
    endtask

    task at_time(realtime time_ns);
      if (time_ns > $realtime)
        #(time_ns - $realtime);
    endtask

    // STATUS with no command and no loss: on with the host port open, or powering up after rst_n.
    // pwr_sw_en stays 1 through rst_n, so STATUS[4] is always 1.
    function bit status_plausible(logic [31:0] value);
      if (value[31:6] != '0 || !value[4])
        return 1'b0;
      if (value[5:0] == 6'h3A)
        return 1'b1;
      return (int'(value[2:0]) == STATE_POWERING_UP) && !value[3];
    endfunction

    // WAITING
    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_queue_below(int size);
      while (host_queue.size() > size)
        @(posedge clk);
    endtask

    task drain(string what, int limit = 12000);
      int waited;
      waited = 0;
      while (host_queue.size() != 0 || offer_valid || outstanding != 0) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: no progress, %0d requests queued, %0d waiting for a response", what, host_queue.size(), outstanding));
          return;
        end
      end
    endtask

    task wait_memory_idle(string what, int limit = 8000);
      int waited;
      waited = 0;
      while (transport.busy_transactions() != 0) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d memory transactions still unanswered", what, transport.busy_transactions()));
          return;
        end
      end
    endtask

    // HOST TRAFFIC
    task send(bit write, sector_t sector, enable_t be, data_t data, int gap = 0);
      host_item_t item;
      item.write  = write;
      item.sector = sector;
      item.be     = be;
      item.wdata  = data;
      item.gap    = gap;
      item.group  = current_group;
      host_queue.push_back(item);
    endtask

    task read(sector_t sector, int gap = 0);
      send(1'b0, sector, 16'h0, '0, gap);
    endtask

    task write(sector_t sector, enable_t be = 16'hFFFF, int gap = 0);
      send(1'b1, sector, be, random.data(), gap);
    endtask

    task write_line(line_t line);
      for (int s = 0; s < 4; s++)
        write(make_sector(line, s));
    endtask

    task read_line(line_t line);
      for (int s = 0; s < 4; s++)
        read(make_sector(line, s));
    endtask

    function void start_group(int group);
      current_group     = group;
      group_responses   = 0;
      group_first_cycle = -1;
      group_last_cycle  = -1;
    endfunction

    // TIMER AND LEASES
    localparam int EXPIRY_SCAN = 16;     // a lease ends up to this many cycles after its expiry
    localparam int UNKNOWN_END = 1000000;
    longint timer_offset_low  = 0;     // bounds of bench cycle minus TIMER
    longint timer_offset_high = 0;

    task calibrate_timer();
      logic [31:0] value;
      reg_read(REG_TIMER, value);
      timer_offset_low  = ahb_start_cycle - longint'(value);
      timer_offset_high = ahb_end_cycle - longint'(value);
      note($sformatf("TIMER reads %0d in cycles %0d to %0d", value, ahb_start_cycle, ahb_end_cycle));
    endtask

    function longint timer_now();
      return cycle - timer_offset_high;
    endfunction

    task region_state(int slot, output int state, output int epoch, output bit refused);
      logic [31:0] control;
      reg_read(region_register(slot, REGION_CTRL), control);
      state   = int'(control[1:0]);
      epoch   = int'(control[5:4]);
      refused = control[8];
    endtask

    // A lifetime of 0 gives an expiry far beyond the run.
    task grant_pages(int slot, longint first_page, longint pages, longint lifetime, bit expect_refused);
      longint expiry;
      longint start_early;
      longint start_late;
      int     state;
      int     epoch;
      bit     refused;
      int     old_state;
      int     old_epoch;
      bit     old_refused;

      region_state(slot, old_state, old_epoch, old_refused);
      reg_write(region_register(slot, REGION_BASE), 32'(first_page));
      reg_write(region_register(slot, REGION_SIZE), 32'(pages));
      expiry = timer_now() + (lifetime > 0 ? lifetime : 64'h2000_0000);
      reg_write(region_register(slot, REGION_EXPIRY), 32'(expiry));

      // The lease may start at any time once the control write is queued, so the model learns of it beforehand.
      start_early = cycle;
      if (!expect_refused) begin
        model.grant(slot, first_page, pages, start_early, start_early + UNKNOWN_END);
        if (lifetime > 0)
          model.set_end(slot, expiry + timer_offset_low - 4, expiry + timer_offset_high + EXPIRY_SCAN + 4);
      end
      reg_write(region_register(slot, REGION_CTRL), CTRL_GRANT);
      start_late = ahb_end_cycle + 3;
      if (!expect_refused)
        model.current(slot).start_late = start_late;
      region_state(slot, state, epoch, refused);

      if (expect_refused) begin
        if (!refused)
          fail($sformatf("grant of pages 0x%06h+%0d in slot %0d was not refused", first_page, pages, slot));
        if (state != old_state)
          fail($sformatf("refused grant changed slot %0d from state %0d to %0d", slot, old_state, state));
        return;
      end

      if (state != 1 || refused) begin
        fail($sformatf("grant of pages 0x%06h+%0d in slot %0d: state %0d, refused %0d", first_page, pages, slot, state, refused));
        model.set_end(slot, start_early, start_late);
        model.mark_freed(slot);
      end
      note($sformatf("slot %0d granted pages 0x%06h+%0d in cycles %0d to %0d, expiry %0d (cycle %0d to %0d)",
                     slot, first_page, pages, start_early, start_late, 32'(expiry),
                     expiry + timer_offset_low, expiry + timer_offset_high));
    endtask

    task grant(int slot, int first_tag, int tags, longint lifetime = 0);
      grant_pages(slot, longint'(first_tag) * 8, longint'(tags) * 8, lifetime, 1'b0);
    endtask

    task revoke(int slot);
      longint end_early;
      end_early = cycle;
      model.set_end(slot, end_early, end_early + UNKNOWN_END);
      reg_write(region_register(slot, REGION_CTRL), CTRL_REVOKE);
      model.set_end(slot, end_early, ahb_end_cycle + 3);
      note($sformatf("slot %0d revoked in cycles %0d to %0d", slot, ahb_start_cycle, ahb_end_cycle));
    endtask

    // A lifetime below 0 renews with an expiry that has already passed, which ends the lease at once.
    longint renewed_expiry = 0;

    task renew(int slot, longint lifetime);
      longint expiry;
      longint end_early;
      expiry = timer_now() + (lifetime != 0 ? lifetime : 64'h2000_0000);
      renewed_expiry = expiry;
      reg_write(region_register(slot, REGION_EXPIRY), 32'(expiry));
      end_early = cycle;
      if (lifetime < 0)
        model.set_end(slot, end_early, end_early + UNKNOWN_END);
      reg_write(region_register(slot, REGION_CTRL), CTRL_RENEW);
      if (lifetime < 0)
        model.set_end(slot, end_early, ahb_end_cycle + 3);
      else if (lifetime > 0)
        model.set_end(slot, expiry + timer_offset_low - 4, expiry + timer_offset_high + EXPIRY_SCAN + 4);
      else
        model.clear_end(slot);
      note($sformatf("slot %0d renewed in cycles %0d to %0d, expiry %0d", slot, ahb_start_cycle, ahb_end_cycle, 32'(expiry)));
    endtask

    task wait_free(int slot, int limit = 8000);
      int state;
      int epoch;
      bit refused;
      longint started;
      started = cycle;
      forever begin
        region_state(slot, state, epoch, refused);
        if (state == 0)
          break;
        if (state != 2)
          fail($sformatf("slot %0d shows state %0d after its lease ended", slot, state));
        if (cycle - started > limit) begin
          fail($sformatf("slot %0d is still flushing after %0d cycles", slot, limit));
          break;
        end
      end
      model.mark_freed(slot);
      note($sformatf("slot %0d seen free", slot));
    endtask

    // Slot s holds pages first_page + s * pages onward. Each slot is checked against the pool in the poll
    // round in which it first reads free, so a slot freed before its writebacks are acknowledged is caught.
    task wait_all_free(longint first_page, longint pages, int limit = 8000);
      bit     flushing [16];
      int     left;
      int     state;
      int     epoch;
      bit     refused;
      longint started;
      left    = 16;
      started = cycle;
      for (int slot = 0; slot < 16; slot++)
        flushing[slot] = 1'b1;
      while (left > 0) begin
        for (int slot = 0; slot < 16; slot++) begin
          if (!flushing[slot])
            continue;
          region_state(slot, state, epoch, refused);
          if (state == 2)
            continue;
          if (state != 0)
            fail($sformatf("slot %0d shows state %0d after its lease ended", slot, state));
          check_pool(first_page + slot * pages, pages, $sformatf("slot %0d at free", slot), 1'b1);
          model.mark_freed(slot);
          flushing[slot] = 1'b0;
          left--;
        end
        if (left > 0 && cycle - started > limit) begin
          fail($sformatf("%0d slots still flushing %0d cycles after their revocation", left, limit));
          break;
        end
      end
      note($sformatf("every slot seen free after %0d cycles", cycle - started));
    endtask

    // With skip_busy, sectors that still wait for a host response are left for a later check.
    task check_pool(longint first_page, longint pages, string what, bit skip_busy = 1'b0);
      sector_t mismatches[$];
      int reported;
      model.pool_mismatches(first_page, first_page + pages - 1, mismatches);
      reported = 0;
      foreach (mismatches[i]) begin
        if (skip_busy && sector_busy(mismatches[i]))
          continue;
        if (reported < 4)
          fail($sformatf("%s: pooled memory holds %032h for sector 0x%08h, expected %032h",
                         what, pool.read(mismatches[i]), mismatches[i], model.value(mismatches[i])));
        reported++;
      end
      if (reported > 4)
        fail($sformatf("%s: %0d sectors of pooled memory differ in all", what, reported));
    endtask

    task finish_region(int slot, longint first_page, longint pages, string what, int limit = 8000);
      wait_free(slot, limit);
      check_pool(first_page, pages, $sformatf("%s at free", what), 1'b1);
      for (int waited = 0; busy_in_pages(first_page, first_page + pages - 1) != 0; waited++) begin
        if (waited > limit) begin
          fail($sformatf("%s: requests to the region never answered", what));
          break;
        end
        @(posedge clk);
      end
      check_pool(first_page, pages, what);
    endtask

    // POWER
    task wait_power_state(int wanted, int limit, string what);
      logic [31:0] status;
      longint started;
      started = cycle;
      forever begin
        reg_read(REG_STATUS, status);
        if (int'(status[2:0]) == wanted)
          break;
        if (cycle - started > limit) begin
          fail($sformatf("%s: STATUS 0x%08h, power state %0d never reached", what, status, wanted));
          break;
        end
        wait_cycles(8);
      end
    endtask

    task wait_port_open(string what, int limit = 6000);
      logic [31:0] status;
      longint started;
      started = cycle;
      forever begin
        reg_read(REG_STATUS, status);
        if (int'(status[2:0]) == STATE_ON && status[3])
          break;
        if (int'(status[2:0]) != STATE_POWERING_UP && int'(status[2:0]) != STATE_OFF
            && int'(status[2:0]) != STATE_POWERING_DOWN)
          fail($sformatf("%s: STATUS 0x%08h while waiting for the host port", what, status));
        if (cycle - started > limit) begin
          fail($sformatf("%s: host port still closed, STATUS 0x%08h", what, status));
          if (transport.in_burst)
            fail($sformatf("%s: writeback of line 0x%08h (ID 0x%02h) stopped after %0d beats",
                           what, transport.burst_line, transport.burst_id, transport.burst_next));
          break;
        end
        wait_cycles(8);
      end
    endtask

    // The request changes a quarter period after a falling edge, so that the reset driver and the
    // processes of the rising edges never race for it. rst_n is low for exactly length edges, and
    // with first_access set both ports get an access in the first cycle after.
    task core_reset(int length, bit offer_after = 1'b0, sector_t first_access = '0);
      @(negedge clk);
      #(period_ns / 4.0);
      core_reset_request = 1'b1;
      @(negedge clk);
      #(period_ns / 4.0);
      void'(drop_requests("rst_n"));
      model.clear_leases();
      loss_pending = 1'b0;
      host_queue.delete();
      release_sector      = first_access;
      release_offer_armed = offer_after;
      repeat (length - 1) begin
        @(negedge clk);
        #(period_ns / 4.0);
      end
      core_reset_request = 1'b0;
      @(negedge clk);
      reset_release_cycle = cycle;
      model.rebase();
    endtask

    // A reset whose request time the caller chooses, for the sweeps. The driver applies a change at the
    // next falling edge of clk.
    task reset_begin();
      core_reset_request = 1'b1;
      void'(drop_requests("rst_n"));
      model.clear_leases();
      loss_pending = 1'b0;
      host_queue.delete();
      wait (rst_n === 1'b0);
    endtask

    task reset_end();
      core_reset_request = 1'b0;
      wait (rst_n === 1'b1);
      reset_release_cycle = cycle;
      model.rebase();
    endtask

    task start_run(bit offer_after = 1'b0, sector_t first_access = '0);
      wait_cycles(10);
      if (offer_after) begin
        @(negedge clk);
        #(period_ns / 4.0);
        release_sector      = first_access;
        release_offer_armed = 1'b1;
      end
      core_reset_request = 1'b0;
      @(negedge clk);
      reset_release_cycle = cycle;
      fabric_reset_request = 1'b0;
      @(negedge hclk);
      wait_port_open("power-up after reset");
      calibrate_timer();
    endtask

    task print_figure(string name, longint value);
      $display("FIGURE %s %0d", name, value);
    endtask

    // WORKLOAD
    task test_workload();
      longint fills_before;
      int peak;
      real peak_start_ns;
      real peak_end_ns;
      bit stream_running;

      start_run();
      transport.latency_min = 30;
      transport.latency_max = 50;
      grant(0, 'h100, 1);
      grant(1, 'h200, 16);
      grant(2, 'h300, 1);

      // warm lines
      for (int set = 0; set < 8; set++)
        for (int slice = 0; slice < 8; slice++)
          write_line(make_line('h100, set, slice));
      drain("warm-up writes");

      // idle hit latency
      start_group(GROUP_LATENCY);
      for (int i = 0; i < 16; i++)
        read(address('h100, i % 8, (i * 3) % 8, i % 4), 24);
      drain("idle reads");
      print_figure("read_hit_latency_idle_cycles", latency_idle_max);

      // back-to-back hit stream across the slices
      fills_before = transport.fill_requests;
      start_group(GROUP_HIT_STREAM);
      for (int pass = 0; pass < 5; pass++)
        for (int sector = 0; sector < 4; sector++)
          for (int set = 0; set < 8; set++)
            for (int slice = 0; slice < 8; slice++)
              read(address('h100, set, slice, sector));
      drain("hit stream");
      if (transport.fill_requests != fills_before)
        fail($sformatf("hit stream caused %0d fills", transport.fill_requests - fills_before));
      if (group_responses < 1000 || group_last_cycle <= group_first_cycle)
        fail($sformatf("hit stream measured only %0d responses", group_responses));
      else
        print_figure("hit_stream_pct", (100 * longint'(group_responses - 1)) / (group_last_cycle - group_first_cycle));
      print_figure("hit_stream_responses", group_responses);
      print_figure("read_hit_latency_max_cycles", latency_max);

      // one slice alone
      start_group(GROUP_ONE_SLICE);
      for (int pass = 0; pass < 8; pass++)
        for (int sector = 0; sector < 4; sector++)
          for (int set = 0; set < 8; set++)
            read(address('h100, set, 5, sector));
      drain("one-slice hit stream");
      if (group_last_cycle > group_first_cycle)
        print_figure("hit_stream_one_slice_pct", (100 * longint'(group_responses - 1)) / (group_last_cycle - group_first_cycle));
      start_group(GROUP_NONE);

      // miss stream into one slice, for the table occupancy
      transport.latency_min = 160;
      transport.latency_max = 200;
      transport.clear_statistics();
      for (int i = 0; i < 40; i++)
        read_line(make_line('h200, 8 + i, 3));
      drain("one-slice miss stream");
      peak = 0;
      for (int slice = 0; slice < 8; slice++)
        if (transport.peak_fills[slice] > peak)
          peak = transport.peak_fills[slice];
      print_figure("peak_table_occupancy", peak);
      if (peak != TABLE_DEPTH)
        fail($sformatf("peak table occupancy %0d on a miss stream, table depth %0d", peak, TABLE_DEPTH));

      // miss stream across the slices, for the memory port
      transport.latency_min = 40;
      transport.latency_max = 80;
      wait_memory_idle("before the miss stream");
      transport.clear_statistics();
      for (int i = 0; i < 256; i++)
        read_line(make_line('h204, 8 + i / 8, i % 8));
      drain("miss stream");
      if (transport.last_fill_beat_cycle > transport.first_fill_beat_cycle)
        print_figure("mem_beats_per_100_cycles",
                     (100 * transport.fill_beats) / (transport.last_fill_beat_cycle - transport.first_fill_beat_cycle + 1));
      else
        fail("miss stream moved no fill beats");

      // dirty lines of the region to be flushed
      for (int set = 0; set < 8; set++)
        for (int slice = 0; slice < 8; slice++)
          write_line(make_line('h300, set, slice));
      drain("dirty lines for the flush");
      wait_memory_idle("before the peak phase");

      // peak phase: hits and fills in every slice while the region flush runs
      for (int i = 0; i < 2400; i++) begin
        if (i % 4 == 3)
          read(address('h208 + (i / 4) / 448, 8 + ((i / 4) / 8) % 56, (i / 4) % 8, 0));
        else
          read(address('h100, (i / 8) % 8, i % 8, (i / 64) % 4));
      end
      wait_cycles(100);
      revoke(2);
      peak_start_ns = $realtime;
      print_figure("peak_start_ns", longint'(peak_start_ns));
      wait_free(2);
      stream_running = host_queue.size() > 0;
      peak_end_ns = $realtime;
      print_figure("peak_end_ns", longint'(peak_end_ns));
      if (!stream_running)
        fail("the host stream ended before the flush, so the peak window is not the peak case");
      drain("peak phase");
      check_pool('h300 * 8, 8, "flushed region after the peak phase");
      print_figure("cycles", cycle);
    endtask

    // RANDOM
    int     random_tags [6]   = '{'h40, 'h41, 'h42, 'h43, 'h44, 'h45};
    int     random_sets [3]   = '{5, 6, 13};
    int     random_slices [3] = '{0, 1, 4};
    int     range_slot [3];
    bit     range_expiring [3];
    longint range_end_late [3];
    bit     slot_in_use [16];
    bit     traffic_done;

    function longint range_first_page(int range);
      return longint'('h40 + 2 * range) * 8;
    endfunction

    function int free_slot();
      int candidates[$];
      for (int slot = 0; slot < 16; slot++)
        if (!slot_in_use[slot])
          candidates.push_back(slot);
      if (candidates.size() == 0)
        return -1;
      return candidates[random.range(0, candidates.size() - 1)];
    endfunction

    task end_range(int range);
      finish_region(range_slot[range], range_first_page(range), 16, $sformatf("range %0d", range));
      slot_in_use[range_slot[range]] = 1'b0;
      range_slot[range] = -1;
      range_expiring[range] = 1'b0;
    endtask

    task lease_agent();
      while (!traffic_done) begin
        int range;
        int action;
        wait_cycles(random.range(150, 400));

        for (int r = 0; r < 3; r++)
          if (range_slot[r] >= 0 && range_expiring[r] && cycle > range_end_late[r] + 10)
            end_range(r);

        // ranges without a lease are granted again first, so that most traffic meets an active lease
        range = random.range(0, 2);
        for (int r = 0; r < 3; r++)
          if (range_slot[r] < 0 && random.chance(75))
            range = r;
        action = random.range(0, 9);
        if (range_slot[range] < 0) begin
          int slot;
          slot = free_slot();
          if (slot >= 0) begin
            longint lifetime;
            lifetime = random.chance(40) ? longint'(random.range(300, 900)) : 0;
            grant_pages(slot, range_first_page(range), 16, lifetime, 1'b0);
            slot_in_use[slot] = 1'b1;
            range_slot[range] = slot;
            range_expiring[range] = lifetime > 0;
            if (lifetime > 0)
              range_end_late[range] = model.current(slot).end_late;
          end
        end else if (range_expiring[range] && cycle + 120 > model.current(range_slot[range]).end_early) begin
          continue;
        end else if (action < 2) begin
          revoke(range_slot[range]);
          end_range(range);
        end else if (action < 4) begin
          longint lifetime;
          lifetime = random.chance(50) ? longint'(random.range(300, 900)) : 0;
          renew(range_slot[range], lifetime);
          range_expiring[range] = lifetime > 0;
          if (lifetime > 0)
            range_end_late[range] = model.current(range_slot[range]).end_late;
        end else if (action < 5) begin
          int slot;
          slot = free_slot();
          if (slot >= 0 && (!range_expiring[range] || cycle + 200 < model.current(range_slot[range]).end_early)) begin
            grant_pages(slot, range_first_page(range) + 4, 16, 0, 1'b1);
            reg_check(REG_EVENTS, 32'h8, 32'h8, "grant refused event");
            reg_write(REG_EVENTS, 32'h8);
            reg_check(REG_EVENTS, 32'h8, 32'h0, "grant refused event cleared");
          end
        end
      end

      for (int r = 0; r < 3; r++) begin
        if (range_slot[r] < 0)
          continue;
        if (range_expiring[r])
          while (cycle <= range_end_late[r] + 10)
            @(posedge clk);
        else
          revoke(range_slot[r]);
        end_range(r);
      end
    endtask

    task random_traffic(int count);
      for (int n = 0; n < count; n++) begin
        sector_t sector;
        enable_t be;
        int gap;
        int kind;
        if (random.chance(4))
          sector = address('h47, random_sets[random.range(0, 2)], random.range(0, 7), random.range(0, 3));
        else
          sector = address(random_tags[random.range(0, 5)], random_sets[random.range(0, 2)],
                           random_slices[random.range(0, 2)], random.range(0, 3));
        gap = random.chance(70) ? 0 : random.range(1, 4);
        kind = random.range(0, 99);
        if (kind < 52)
          read(sector, gap);
        else begin
          if (kind < 75)
            be = 16'hFFFF;
          else if (kind < 97)
            be = 16'(random.next());
          else
            be = 16'h0000;
          write(sector, be, gap);
        end
        wait_queue_below(6);
      end
    endtask

    task test_random();
      start_run();
      transport.latency_min     = 15;
      transport.latency_max     = 70;
      transport.ack_latency_min = 10;
      transport.ack_latency_max = 60;
      transport.ready_percent   = 85;
      rsp_ready_mode    = READY_RANDOM;
      rsp_ready_percent = 85;
      for (int r = 0; r < 3; r++) begin
        range_slot[r]     = -1;
        range_expiring[r] = 1'b0;
        range_end_late[r] = 0;
      end
      for (int slot = 0; slot < 16; slot++)
        slot_in_use[slot] = 1'b0;
      traffic_done = 1'b0;

      for (int r = 0; r < 3; r++) begin
        grant_pages(r, range_first_page(r), 16, 0, 1'b0);
        slot_in_use[r] = 1'b1;
        range_slot[r]  = r;
      end

      fork
        lease_agent();
        begin
          random_traffic(2000);
          drain("random traffic");
          traffic_done = 1'b1;
        end
      join
      rsp_ready_mode = READY_ALWAYS;
      print_figure("cycles", cycle);
    endtask

    // CONFLICTS
    task test_conflicts();
      line_t line;
      line_t victim_line;
      int    victim_index;
      int    victim_rereads;

      start_run();
      grant(0, 'h500, 16);

      // DR-1: four sectors of one missing line back to back, then two misses to one set
      transport.latency_min = 60;
      transport.latency_max = 60;
      line = make_line('h500, 1, 2);
      write_line(line);
      read_line(line);
      line = make_line('h501, 1, 2);
      read(make_sector(line, 0));
      write(make_sector(line, 1));
      read(make_sector(line, 1));
      write(make_sector(line, 0), 16'h0FF0);
      read(make_sector(line, 0));
      read(make_sector(line, 3));
      read(address('h502, 2, 2, 0));
      read(address('h503, 2, 2, 0));
      write(address('h502, 2, 2, 1));
      write(address('h503, 2, 2, 1));
      read(address('h502, 2, 2, 1));
      read(address('h503, 2, 2, 1));
      drain("DR-1 cases");

      // DR-3: partial writes with complementary byte enables
      transport.latency_min = 20;
      transport.latency_max = 40;
      line = make_line('h500, 3, 5);
      read_line(line);
      drain("DR-3 warm-up");
      write(make_sector(line, 0), 16'h00FF);
      write(make_sector(line, 0), 16'hFF00);
      read(make_sector(line, 0));
      write(make_sector(line, 1), 16'h000F);
      write(make_sector(line, 1), 16'h00F0);
      write(make_sector(line, 1), 16'h0F00);
      write(make_sector(line, 1), 16'hF000);
      read(make_sector(line, 1));
      write(make_sector(line, 2), 16'h5555);
      write(make_sector(line, 2), 16'hAAAA);
      write(make_sector(line, 2), 16'hFFFF);
      write(make_sector(line, 2), 16'h0001);
      read(make_sector(line, 2));
      write(make_sector(line, 3), 16'h3C3C);
      read(make_sector(line, 3));
      write(make_sector(line, 3), 16'hC3C3);
      read(make_sector(line, 3));
      line = make_line('h501, 3, 5);
      write(make_sector(line, 2), 16'h00FF);
      write(make_sector(line, 2), 16'hFF00);
      read(make_sector(line, 2));
      drain("DR-3 cases");

      // DR-6: fills completing while write hits stream to other sets of the same ways
      for (int set = 10; set < 18; set++)
        for (int way = 0; way < 4; way++)
          read(address('h500 + way, set, 6, 0));
      drain("DR-6 warm-up");
      for (int round = 0; round < 6; round++) begin
        transport.latency_min = 8 + 4 * round;
        transport.latency_max = 8 + 4 * round;
        read(address('h504 + round, 20 + round, 6, 0));
        for (int i = 0; i < 24; i++) begin
          int index;
          index = round * 24 + i;
          write(address('h500 + (index / 8) % 4, 10 + index % 8, 6, (index / 32) % 4),
                (i % 3 == 0) ? 16'h0FF0 : 16'hFFFF);
        end
        drain("DR-6 round");
      end
      for (int set = 10; set < 18; set++)
        for (int way = 0; way < 4; way++)
          read_line(make_line('h500 + way, set, 6));
      drain("DR-6 read-back");

      // victim re-read: a dirty line read one cycle after the miss that chose it as victim
      transport.latency_min     = 30;
      transport.latency_max     = 30;
      transport.ack_latency_min = 120;
      transport.ack_latency_max = 140;
      victim_index   = 0;
      victim_rereads = 0;
      for (int trial = 0; trial < 6; trial++) begin
        for (int way = 0; way < 4; way++)
          write_line(make_line('h500 + way, 30 + trial, 1));
        drain("victim set-up");
        wait_memory_idle("victim set-up");
        read(address('h504, 30 + trial, 1, 0));
        for (int k = 0; k < 4; k++)
          read(address('h500 + (victim_index + k) % 4, 30 + trial, 1, k));
        drain("victim re-read");
        wait_memory_idle("victim writeback");
        victim_line = transport.last_writeback_line;
        if (victim_line == make_line('h500 + victim_index, 30 + trial, 1))
          victim_rereads++;
        for (int way = 0; way < 4; way++)
          if (victim_line == make_line('h500 + way, 30 + trial, 1))
            victim_index = way;
        for (int way = 0; way < 4; way++)
          read_line(make_line('h500 + way, 30 + trial, 1));
        drain("victim read-back");
      end
      print_figure("victim_reread_next_cycle", victim_rereads);

      // victim re-write: a write to the dirty line chosen as victim one cycle earlier must not be lost
      victim_rereads = 0;
      for (int trial = 0; trial < 4; trial++) begin
        for (int way = 0; way < 4; way++)
          write_line(make_line('h500 + way, 36 + trial, 1));
        drain("victim re-write set-up");
        wait_memory_idle("victim re-write set-up");
        read(address('h504, 36 + trial, 1, 0));
        for (int k = 0; k < 4; k++)
          write(address('h500 + (trial + k) % 4, 36 + trial, 1, 2), (k % 2 == 0) ? 16'hFFFF : 16'h0FF0);
        drain("victim re-write");
        wait_memory_idle("victim re-write writeback");
        if (transport.last_writeback_line == make_line('h500 + trial % 4, 36 + trial, 1))
          victim_rereads++;
        for (int way = 0; way < 5; way++)
          read_line(make_line('h500 + way, 36 + trial, 1));
        drain("victim re-write read-back");
      end
      print_figure("victim_rewrite_next_cycle", victim_rereads);
      transport.ack_latency_min = 10;
      transport.ack_latency_max = 40;

      // all four ways reserved, then a fifth miss
      transport.latency_min = 200;
      transport.latency_max = 220;
      for (int way = 0; way < 5; way++)
        read(address('h505 + way, 40, 7, way % 4));
      for (int way = 0; way < 5; way++)
        write(address('h505 + way, 41, 7, 1), 16'hF0F0);
      drain("fifth miss to a reserved set");
      for (int way = 0; way < 5; way++)
        read_line(make_line('h505 + way, 41, 7));
      drain("fifth miss read-back");

      // two requests to one missing sector
      transport.latency_min = 40;
      transport.latency_max = 60;
      read(address('h500, 50, 0, 2));
      read(address('h500, 50, 0, 2));
      read(address('h500, 51, 0, 1));
      write(address('h500, 51, 0, 1));
      read(address('h500, 51, 0, 1));
      write(address('h500, 52, 0, 3), 16'h00FF);
      write(address('h500, 52, 0, 3), 16'hFF00);
      read(address('h500, 52, 0, 3));
      drain("one missing sector");

      // a line requested while its writeback waits for the acknowledgement
      transport.latency_min     = 20;
      transport.latency_max     = 30;
      transport.ack_latency_min = 150;
      transport.ack_latency_max = 160;
      write_line(make_line('h500, 55, 4));
      drain("writeback set-up");
      for (int way = 1; way < 9; way++)
        read(address('h500 + way, 55, 4, 0));
      read(address('h500, 55, 4, 0));
      write(address('h500, 55, 4, 1), 16'h0F0F);
      read(address('h500, 55, 4, 1));
      drain("line under writeback");
      transport.ack_latency_min = 10;
      transport.ack_latency_max = 40;

      // write hits to one sector of clean lines, every way and sector in every slice, left for the flush
      transport.latency_min = 20;
      transport.latency_max = 40;
      for (int slice = 0; slice < 8; slice++)
        for (int set = 56; set < 60; set++)
          for (int way = 0; way < 4; way++)
            read(address('h500 + way, set, slice, 0));
      drain("clean lines for the single-sector writes");
      for (int slice = 0; slice < 8; slice++)
        for (int set = 56; set < 60; set++)
          for (int way = 0; way < 4; way++)
            write(address('h500 + way, set, slice, (set + way) % 4), (way % 2 == 0) ? 16'hFFFF : 16'h00F0);
      drain("single-sector write hits");

      // same-sector order after a fill: a write of sector 0 and a later read of it, behind reads of sectors 1 to 3
      for (int trial = 0; trial < 8; trial++) begin
        int place;
        transport.latency_min = 20 + 10 * trial;
        transport.latency_max = 20 + 10 * trial;
        rsp_ready_mode    = (trial < 4) ? READY_ALWAYS : READY_RANDOM;
        rsp_ready_percent = 40;
        line  = make_line('h50A, 62, trial);
        place = trial % 4;
        for (int s = 1; s < 4; s++) begin
          if (s - 1 == place)
            write(make_sector(line, 0), (trial % 3 == 0) ? 16'h0FF0 : 16'hFFFF);
          read(make_sector(line, s));
        end
        if (place == 3)
          write(make_sector(line, 0), (trial % 3 == 0) ? 16'h0FF0 : 16'hFFFF);
        read(make_sector(line, 0));
        drain("write and read of one sector behind a fill");
      end
      rsp_ready_mode = READY_ALWAYS;
      transport.latency_min = 20;
      transport.latency_max = 40;

      revoke(0);
      finish_region(0, 'h500 * 8, 128, "conflict region");
      print_figure("cycles", cycle);
    endtask

    // LEASE
    task test_lease();
      int     state;
      int     epoch;
      int     old_epoch;
      bit     refused;
      line_t  line;
      longint started;
      longint fills_before;

      start_run();

      // The epoch that a slice stores with a line is not visible at the ports. Every walk removes the lines of an
      // ended lease before its region can be granted again, so an epoch that is wrong but constant goes unseen.

      // words of an active region read back, then renews with the expiry ahead and already passed
      transport.latency_min = 20;
      transport.latency_max = 30;
      grant(11, 'h660, 2);
      reg_check(region_register(11, REGION_BASE), 32'h00FF_FFFF, 32'('h660 * 8), "REGION_BASE of an active region");
      reg_check(region_register(11, REGION_SIZE), 32'h01FF_FFFF, 32'd16, "REGION_SIZE of an active region");
      renew(11, 30000);
      reg_check(region_register(11, REGION_EXPIRY), 32'hFFFF_FFFF, 32'(renewed_expiry), "REGION_EXPIRY after a renew");
      for (int i = 0; i < 8; i++)
        write_line(make_line('h660 + i % 2, i, (i + 5) % 8));
      drain("writes under the renewed lease");
      renew(11, -200);
      region_state(11, state, epoch, refused);
      if (state == 1)
        fail("renew of slot 11 with an expiry already passed left the lease active");
      for (int i = 0; i < 4; i++)
        read(address('h660, i, (i + 5) % 8, 0));
      finish_region(11, 'h660 * 8, 16, "region renewed with a passed expiry");
      reg_check(region_register(11, REGION_BASE), 32'h00FF_FFFF, 32'('h660 * 8), "REGION_BASE after the lease ended");
      reg_check(region_register(11, REGION_SIZE), 32'h01FF_FFFF, 32'd16, "REGION_SIZE after the lease ended");

      // DR-5: revoke with write misses waiting under a long memory latency
      transport.latency_min = 300;
      transport.latency_max = 340;
      grant(3, 'h600, 2);
      region_state(3, state, old_epoch, refused);
      for (int i = 0; i < 8; i++)
        write(address('h600 + i % 2, 2 * i, i % 8, i % 4), (i % 2 == 0) ? 16'hFFFF : 16'h3CC3);
      wait_queue_below(0);
      wait_cycles(6);
      revoke(3);
      region_state(3, state, epoch, refused);
      if (state != 2)
        fail($sformatf("revoked slot 3 shows state %0d while write misses are outstanding", state));
      if (epoch != (old_epoch + 1) % 4)
        fail($sformatf("revoke moved the epoch of slot 3 from %0d to %0d", old_epoch, epoch));
      for (int i = 0; i < 4; i++)
        read(address('h600, 2 * i, i % 8, 0));
      finish_region(3, 'h600 * 8, 16, "revoked region");
      grant(7, 'h600, 2);
      for (int i = 0; i < 8; i++)
        read(address('h600 + i % 2, 2 * i, i % 8, i % 4));
      drain("reads under a new grant");

      // DR-5: expiry with write misses waiting
      grant(4, 'h610, 2, 260);
      for (int i = 0; i < 8; i++)
        write(address('h610 + i % 2, 3 * i, (i + 3) % 8, i % 4), (i % 3 == 0) ? 16'h00FF : 16'hFFFF);
      while (cycle <= model.current(4).end_late)
        @(posedge clk);
      for (int i = 0; i < 4; i++)
        write(address('h610, 3 * i, (i + 3) % 8, 1));
      finish_region(4, 'h610 * 8, 16, "expired region");
      grant(8, 'h610, 2);
      for (int i = 0; i < 8; i++)
        read(address('h610 + i % 2, 3 * i, (i + 3) % 8, i % 4));
      drain("reads after the expiry");
      revoke(7);
      finish_region(7, 'h600 * 8, 16, "second grant of the revoked range");
      revoke(8);
      finish_region(8, 'h610 * 8, 16, "second grant of the expired range");

      // flush done waits for the acknowledgement of an evicted dirty line
      transport.latency_min     = 20;
      transport.latency_max     = 30;
      transport.ack_latency_min = 400;
      transport.ack_latency_max = 420;
      grant(5, 'h620, 1);
      grant(6, 'h630, 8);
      line = make_line('h620, 9, 3);
      write_line(line);
      drain("dirty line of the region");
      for (int way = 0; way < 8; way++)
        read(address('h630 + way, 9, 3, 0));
      started = cycle;
      while (!transport.line_busy(line) && cycle - started < 2000)
        @(posedge clk);
      if (!transport.line_busy(line))
        fail("the dirty line of the region was never written back");
      revoke(5);
      finish_region(5, 'h620 * 8, 8, "region with a writeback in flight");
      drain("eviction reads");
      transport.ack_latency_min = 10;
      transport.ack_latency_max = 40;

      // new grant of that range and fresh writes, which no late writeback may overwrite
      grant(5, 'h620, 1);
      write_line(line);
      read_line(line);
      drain("writes under the new grant");

      // flush of that line while fills of slot 6 hold every other entry of the slice's table
      transport.latency_min     = 400;
      transport.latency_max     = 420;
      transport.ack_latency_min = 600;
      transport.ack_latency_max = 620;
      for (int k = 0; k < TABLE_DEPTH - 1; k++)
        read(address('h631, 20 + k, 3, 0));
      started = cycle;
      while (transport.busy_transactions() < TABLE_DEPTH - 1 && cycle - started < 300)
        @(posedge clk);
      revoke(5);
      finish_region(5, 'h620 * 8, 8, "regranted region after the slow writeback");
      drain("fills of slot 6 beside the flush");
      transport.latency_min     = 20;
      transport.latency_max     = 30;
      transport.ack_latency_min = 10;
      transport.ack_latency_max = 40;

      // lines of slot 6 stay cached through the flush of slot 5
      fills_before = transport.fill_requests;
      for (int k = 0; k < TABLE_DEPTH - 1; k++)
        read(address('h631, 20 + k, 3, 0));
      drain("reads of slot 6 after the flush of slot 5");
      if (transport.fill_requests != fills_before)
        fail($sformatf("the flush of slot 5 removed lines of slot 6: %0d reads of them sent fills",
                       transport.fill_requests - fills_before));

      // a write miss directly followed by the revocation of its region
      transport.latency_min = 100;
      transport.latency_max = 100;
      grant(9, 'h640, 1);
      write(address('h640, 2, 5, 0), 16'hFFFF);
      while (host_queue.size() != 0 || offer_valid)
        @(posedge clk);
      revoke(9);
      finish_region(9, 'h640 * 8, 8, "region revoked behind a write miss");

      // grant refusals
      transport.latency_min = 20;
      transport.latency_max = 40;
      grant(10, 'h650, 4);
      grant_pages(11, 'h652 * 8, 32, 0, 1'b1);
      reg_check(REG_EVENTS, 32'h8, 32'h8, "grant refused event");
      reg_write(REG_EVENTS, 32'h8);
      reg_check(REG_EVENTS, 32'h8, 32'h0, "grant refused event cleared");
      reg_write(region_register(10, REGION_CTRL), CTRL_GRANT);
      region_state(10, state, epoch, refused);
      if (state != 1 || !refused)
        fail($sformatf("grant to the active slot 10: state %0d, refused %0d", state, refused));
      grant_pages(12, 'h670 * 8, 0, 0, 1'b1);
      grant_pages(13, 24'hFFFFF0, 32, 0, 1'b1);
      reg_write(region_register(15, REGION_CTRL), CTRL_REVOKE);
      reg_write(region_register(15, REGION_CTRL), CTRL_RENEW);
      region_state(15, state, epoch, refused);
      if (state != 0)
        fail($sformatf("revoke and renew of a free slot left state %0d", state));

      // overlap with a flushing region
      transport.ack_latency_min = 400;
      transport.ack_latency_max = 420;
      for (int i = 0; i < 8; i++)
        write_line(make_line('h650 + i % 4, i, i));
      drain("dirty lines of the flushing region");
      revoke(10);
      grant_pages(14, 'h651 * 8, 8, 0, 1'b1);
      region_state(10, state, epoch, refused);
      if (state != 2)
        note("slot 10 finished its flush before the overlapping grant was checked");
      finish_region(10, 'h650 * 8, 32, "flushing region");
      transport.ack_latency_min = 10;
      transport.ack_latency_max = 40;
      grant(14, 'h650, 4);
      read_line(make_line('h650, 0, 0));
      drain("read after the regrant");
      revoke(14);
      finish_region(14, 'h650 * 8, 32, "regranted range");

      // an error response held behind a slow miss of its slice, then the sector read under a new grant
      grant(1, 'h690, 1);
      for (int trial = 0; trial < 3; trial++) begin
        int slice;
        slice = (3 * trial + 1) % 8;
        transport.latency_min = 700;
        transport.latency_max = 700;
        read(address('h690, 10 + trial, slice, 0));
        started = cycle;
        while (transport.busy_transactions() == 0 && cycle - started < 300)
          @(posedge clk);
        transport.latency_min = 20;
        transport.latency_max = 20;
        read(address('h698, 10 + trial, slice, 1));
        wait_queue_below(0);
        wait_cycles(10);
        grant(2, 'h698, 1);
        read(address('h698, 10 + trial, slice, 1));
        drain("error response and read of one sector", 3000);
        revoke(2);
        finish_region(2, 'h698 * 8, 8, "region granted behind an error response");
      end
      revoke(1);
      finish_region(1, 'h690 * 8, 8, "region of the slow misses");

      // grant and renew at each phase of the expiry scan
      transport.latency_min = 20;
      transport.latency_max = 30;
      for (int phase = 0; phase < 16; phase++) begin
        longint expiry_first;
        longint old_end_late;
        longint write_cycles;
        bit     strict;

        // renew shortly before the expiry
        calibrate_timer();
        grant(0, 'h680, 1, 400);
        expiry_first = model.current(0).end_early + 4;
        old_end_late = model.current(0).end_late;
        reg_write(region_register(0, REGION_EXPIRY), 32'(timer_now() + 64'h2000_0000));
        write_cycles = ahb_end_cycle - ahb_start_cycle;
        while (cycle < expiry_first - write_cycles + 2 - phase)
          @(posedge clk);
        reg_write(region_register(0, REGION_CTRL), CTRL_RENEW);
        strict = ahb_end_cycle < expiry_first;
        if (!strict)
          note($sformatf("renew of slot 0 ended in cycle %0d, not before the earliest expiry cycle %0d, so either outcome is accepted",
                         ahb_end_cycle, expiry_first));
        while (cycle <= old_end_late + 10)
          @(posedge clk);
        region_state(0, state, epoch, refused);
        if (strict && state != 1)
          fail($sformatf("renew of slot 0 ending in cycle %0d, before its expiry at cycle %0d, left state %0d",
                         ahb_end_cycle, expiry_first, state));
        if (state == 1) begin
          model.clear_end(0);
          read_line(make_line('h680, phase, phase % 8));
          drain("reads under the renewed lease");
        end else begin
          note($sformatf("slot 0 renewed in cycle %0d, at its expiry, and ended", ahb_end_cycle));
        end

        // let the lease expire, then grant it again after a delay that moves through the scan
        if (state == 1) begin
          renew(0, 200);
          old_end_late = model.current(0).end_late;
        end
        while (cycle <= old_end_late + 10)
          @(posedge clk);
        wait_free(0);
        wait_cycles(phase);
        grant(0, 'h680, 1);
        wait_cycles(40);
        region_state(0, state, epoch, refused);
        if (state != 1)
          fail($sformatf("slot 0 granted again %0d cycles after it was freed from an expiry shows state %0d", phase, state));
        read_line(make_line('h680, 16 + phase, phase % 8));
        drain("reads under the new grant");
        revoke(0);
        finish_region(0, 'h680 * 8, 8, "region granted after an expiry");
      end

      // every slot revoked with dirty lines in three slices and slow acknowledgements
      revoke(6);
      finish_region(6, 'h630 * 8, 64, "region of the eviction reads");
      transport.latency_min     = 20;
      transport.latency_max     = 30;
      transport.ack_latency_min = 600;
      transport.ack_latency_max = 650;
      for (int slot = 0; slot < 16; slot++) begin
        grant(slot, 'h6C0 + slot, 1);
        for (int k = 0; k < 3; k++)
          write_line(make_line('h6C0 + slot, slot, (slot + 3 * k) % 8));
      end
      drain("dirty lines of every slot");
      for (int slot = 0; slot < 16; slot++)
        revoke(slot);
      wait_all_free('h6C0 * 8, 8);
      transport.ack_latency_min = 10;
      transport.ack_latency_max = 40;
      print_figure("cycles", cycle);
    endtask

    // BACKPRESSURE
    task test_backpressure();
      start_run();
      grant(0, 'h700, 8);
      grant(10, 'h720, 1);
      for (int set = 0; set < 8; set++)
        for (int slice = 0; slice < 8; slice++)
          write_line(make_line('h700, set, slice));
      for (int slice = 0; slice < 8; slice++)
        write_line(make_line('h720, slice, slice));
      drain("warm-up writes");

      // host_rsp_ready held low and toggled during a hit stream, with a revocation that meets the stalled ingress
      for (int i = 0; i < 600; i++)
        read(address('h700, (i / 8) % 8, i % 8, (i / 64) % 4));
      rsp_ready_mode = READY_LOW;
      wait_cycles(250);
      if (host_req_ready)
        note("host port still open after 250 cycles of host_rsp_ready at 0");
      revoke(10);
      wait_cycles(100);
      rsp_ready_mode = READY_ALWAYS;
      wait_cycles(12);
      rsp_ready_mode = READY_LOW;
      wait_cycles(120);
      rsp_ready_mode    = READY_RANDOM;
      rsp_ready_percent = 30;
      wait_cycles(400);
      rsp_ready_mode = READY_ALWAYS;
      drain("hit stream under host backpressure");
      finish_region(10, 'h720 * 8, 8, "region revoked behind the stalled ingress");

      // mem_req_ready held low and toggled during misses and writebacks
      transport.latency_min = 30;
      transport.latency_max = 60;
      transport.ready_forced_low = 1'b1;
      for (int i = 0; i < 256; i++) begin
        if (i % 2 == 0)
          read(address('h701 + (i / 64) % 4, (i / 8) % 8, i % 8, (i / 32) % 4));
        else
          write(address('h701 + (i / 64) % 4, (i / 8) % 8, i % 8, (i / 32) % 4), 16'hFF0F);
      end
      wait_cycles(400);
      transport.ready_forced_low = 1'b0;
      transport.ready_percent    = 20;
      wait_cycles(300);
      transport.ready_forced_low = 1'b1;
      wait_cycles(200);
      transport.ready_forced_low = 1'b0;
      transport.ready_percent    = 60;
      rsp_ready_mode    = READY_RANDOM;
      rsp_ready_percent = 50;
      drain("misses under memory backpressure");
      transport.ready_percent = 100;
      rsp_ready_mode = READY_ALWAYS;

      // a full table in one slice while other slices keep hitting
      transport.latency_min = 400;
      transport.latency_max = 450;
      for (int i = 0; i < 40; i++) begin
        read_line(make_line('h704 + i / 32, 8 + i % 32, 5));
        read(address('h700, i % 8, (i % 7 == 5) ? 6 : i % 7, i % 4));
      end
      drain("full table");
      transport.latency_min = 20;
      transport.latency_max = 40;
      for (int set = 0; set < 8; set++)
        for (int slice = 0; slice < 8; slice++)
          read_line(make_line('h701, set, slice));
      drain("read-back");
      // hits waiting in one slice without a return credit when a fill with four joined reads completes
      for (int set = 0; set < 8; set++)
        read_line(make_line('h700, set, 3));
      drain("hit lines of slice 3");
      transport.latency_min = 90;
      transport.latency_max = 90;
      for (int trial = 0; trial < 10; trial++) begin
        read_line(make_line('h706, 48 + trial, 3));
        rsp_ready_mode = READY_LOW;
        for (int i = 0; i < 4 + trial; i++)
          read(address('h700, i % 8, 3, (i / 8) % 4));
        wait_cycles(60);
        for (int i = 0; i < 12; i++)
          read(address('h700, (i + 3) % 8, 3, (i / 8 + 1) % 4));
        wait_cycles(120);
        rsp_ready_mode    = (trial % 2 == 0) ? READY_ALWAYS : READY_RANDOM;
        rsp_ready_percent = 50;
        drain("fill completing into a full response queue", 3000);
      end
      rsp_ready_mode = READY_ALWAYS;
      transport.latency_min = 20;
      transport.latency_max = 40;

      revoke(0);
      finish_region(0, 'h700 * 8, 64, "backpressure region");
      print_figure("cycles", cycle);
    endtask

    // RESETS
    int short_resets [3] = '{4, 5, 12};     // rst_n lasts at least 4 cycles

    // The stray beat of the first cycle after rst_n carries an error for a slice held in reset, so it must leave no trace.
    task stray_beat_check(string what);
      reg_check(REG_FILL_ERR_COUNT, 32'hFFFF, 32'h0, $sformatf("FILL_ERR_COUNT after the stray beat of the %s", what));
      reg_check(REG_EVENTS, 32'h2, 32'h0, $sformatf("EVENTS fill error after the stray beat of the %s", what));
    endtask

    task test_resets();
      logic [31:0] data;
      logic [31:0] base_before;
      bit          error;
      longint      started;
      int          state;
      int          epoch;
      bit          refused;

      start_run(1'b1, address('h800, 0, 0, 0));
      stray_beat_check("power-on reset");
      transport.latency_min     = 80;
      transport.latency_max     = 120;
      transport.ack_latency_min = 60;
      transport.ack_latency_max = 100;
      grant(0, 'h800, 4);
      for (int set = 0; set < 8; set++)
        for (int slice = 0; slice < 8; slice++)
          write_line(make_line('h800, set, slice));
      drain("dirty lines");

      // rst_n alone with fills and writebacks outstanding
      for (int i = 0; i < 200; i++)
        write(address('h801 + (i / 64) % 3, (i / 8) % 8, i % 8, i % 4), (i % 3 == 0) ? 16'h0F0F : 16'hFFFF);
      started = cycle;
      while (!(transport.in_burst || transport.busy_transactions() > 6) && cycle - started < 3000)
        @(posedge clk);
      while (transport.busy_transactions() < 4 && cycle - started < 3000)
        @(posedge clk);
      note($sformatf("rst_n asserted with %0d memory transactions and %0d host requests outstanding",
                     transport.busy_transactions(), outstanding));
      fork
        core_reset(60, 1'b1, address('h800, 1, 0, 0));
        begin
          repeat (8) @(posedge hclk);
          ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, 1'b0, data, error);
          if (!error)
            fail("STATUS read during rst_n did not end with ERROR");
          ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, 1'b0, data, error);
          if (error || data !== ID_VALUE)
            fail($sformatf("ID read during rst_n: error %0d, data 0x%08h", error, data));
        end
      join
      wait_port_open("power-up after rst_n");
      calibrate_timer();
      drain("first request after rst_n");
      stray_beat_check("rst_n with fills and writebacks outstanding");
      region_state(0, state, epoch, refused);
      if (state != 0)
        fail($sformatf("slot 0 shows state %0d after rst_n", state));
      grant(0, 'h800, 4);
      for (int set = 0; set < 8; set++)
        for (int slice = 0; slice < 8; slice++)
          read_line(make_line('h800, set, slice));
      drain("reads after rst_n");

      // short rst_n in mid-traffic, with fill beats on the memory response port
      transport.latency_min     = 20;
      transport.latency_max     = 60;
      transport.ack_latency_min = 10;
      transport.ack_latency_max = 40;
      foreach (short_resets[pulse]) begin
        string what;
        what = $sformatf("rst_n of %0d cycles", short_resets[pulse]);
        for (int i = 0; i < 160; i++) begin
          if (i % 4 == 1)
            write(address('h801 + pulse, (i / 8) % 8, i % 8, i % 4), (i % 3 == 0) ? 16'h00FF : 16'hFFFF);
          else
            read(address('h800 + (i / 64) % 4, (i / 8) % 8, i % 8, (i / 2) % 4));
        end
        started = cycle;
        while (!(transport.rsp_valid && transport.busy_transactions() > 3) && cycle - started < 3000)
          @(posedge clk);
        note($sformatf("%s asserted with %0d memory transactions and %0d host requests outstanding",
                       what, transport.busy_transactions(), outstanding));
        core_reset(short_resets[pulse], 1'b1, address('h802, pulse, 3, 2));
        wait_port_open($sformatf("power-up after the %s", what));
        calibrate_timer();
        drain($sformatf("first request after the %s", what));
        stray_beat_check(what);
        region_state(0, state, epoch, refused);
        if (state != 0)
          fail($sformatf("slot 0 shows state %0d after the %s", state, what));
        grant(0, 'h800, 4);
        for (int set = 0; set < 8; set++)
          read_line(make_line('h801 + pulse, set, (set + pulse) % 8));
        write_line(make_line('h803, pulse, pulse));
        read_line(make_line('h803, pulse, pulse));
        drain($sformatf("reads after the %s", what));
      end

      // hresetn alone in mid-traffic
      transport.latency_min = 20;
      transport.latency_max = 60;
      for (int i = 0; i < 400; i++) begin
        if (i % 3 == 0)
          write(address('h800 + (i / 64) % 4, (i / 8) % 8, i % 8, i % 4), 16'hF00F);
        else
          read(address('h800 + (i / 64) % 4, (i / 8) % 8, i % 8, i % 4));
      end
      wait_cycles(150);
      reg_read(region_register(5, REGION_BASE), base_before);
      fork
        begin
          logic [31:0] unused;
          bit unused_error;
          ahb_transfer(1'b1, region_register(5, REGION_BASE), 32'h00AB_CDEF, 3'd2, 1'b0, unused, unused_error);
        end
        begin
          repeat (2) @(posedge hclk);
          fabric_reset_request = 1'b1;
        end
      join
      repeat (6) @(posedge hclk);
      ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, 1'b1, data, error);
      if (error || int'(data[2:0]) != STATE_ON || !data[3])
        fail($sformatf("STATUS read in the first cycle after hresetn: error %0d, data 0x%08h", error, data));
      reg_read(region_register(5, REGION_BASE), data);
      if (data[23:0] !== base_before[23:0] && data[23:0] !== 24'hAB_CDEF)
        fail($sformatf("REGION_BASE[5] reads 0x%08h after hresetn, neither old nor written", data));
      region_state(0, state, epoch, refused);
      if (state != 1)
        fail($sformatf("slot 0 shows state %0d after hresetn", state));
      drain("traffic across hresetn");
      revoke(0);
      finish_region(0, 'h800 * 8, 32, "region after the resets");
      release_sweep();
      print_figure("cycles", cycle);
    endtask

    // RST_N RELEASED UNDER AHB ACCESSES
    // clk runs at 1.45 ns here, slower than its target. Each case holds rst_n, starts four back-to-back
    // accesses twelve hclk cycles later, and releases rst_n at a point swept in 150 ps steps over 14
    // hclk cycles from the write's address phase. An access that ends with ERROR must have had no
    // effect, and one that ends OKAY must have acted on or read its own register.
    task release_sweep();
      logic [11:0] expiry_6;
      logic [31:0] pattern;
      ahb_job_t    jobs[$];
      ahb_result_t results[$];
      real         nominal_ns;
      int          cases;
      int          wrong;

      expiry_6 = region_register(6, REGION_EXPIRY);
      pattern  = 32'h1234_5678;
      jobs.push_back(access(1'b1, expiry_6, pattern));
      jobs.push_back(access(1'b0, REG_STATUS));
      jobs.push_back(access(1'b0, REG_ID));
      jobs.push_back(access(1'b0, expiry_6));
      nominal_ns = period_ns;
      period_ns  = 1.45;
      wait_cycles(4);
      cases = 0;
      wrong = 0;

      for (int step = 0; step * 150 <= 14 * 2500; step++) begin
        realtime     start_ns;
        logic [31:0] written;
        logic [31:0] untouched;
        logic [31:0] expected;
        string       problem;
        string       write_end;

        @(negedge clk);
        #(period_ns / 4.0);
        reset_begin();
        start_ns = hclk_edge_after($realtime + 12.0 * HCLK_PERIOD_NS);
        fork
          ahb_chain(jobs, start_ns, results);
          begin
            at_time(start_ns + 0.150 * step);
            reset_end();
          end
        join
        wait_port_open($sformatf("power-up after rst_n released %0d ps after the write", 150 * step));
        reg_read(expiry_6, written);
        reg_read(region_register(7, REGION_EXPIRY), untouched);

        problem   = "";
        write_end = results[0].error ? "with ERROR" : "OKAY";
        expected  = results[0].error ? untouched : pattern;
        if (written !== expected)
          problem = $sformatf("the write ended %s, and REGION_EXPIRY[6] reads 0x%08h after the power-up (0x%08h expected)",
                              write_end, written, expected);
        else if (!results[1].error && !status_plausible(results[1].rdata))
          problem = $sformatf("the STATUS read ended OKAY with 0x%08h", results[1].rdata);
        else if (results[2].error || results[2].rdata !== ID_VALUE)
          problem = $sformatf("the ID read ended with error %0d and 0x%08h", results[2].error, results[2].rdata);
        else if (!results[3].error && results[3].rdata !== expected)
          problem = $sformatf("the REGION_EXPIRY[6] read ended OKAY with 0x%08h, after a write that ended %s (0x%08h expected)",
                              results[3].rdata, write_end, expected);
        if (problem != "") begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("rst_n released %0d ps after the write's address phase, clk at 1.45 ns: %s", 150 * step, problem));
        end
        cases++;
      end

      period_ns = nominal_ns;
      wait_cycles(4);
      note($sformatf("rst_n release swept under back-to-back accesses at clk 1.45 ns: %0d cases, %0d wrong", cases, wrong));
      if (wrong > 0)
        fail($sformatf("rst_n release sweep: %0d of %0d cases wrong", wrong, cases));
    endtask

    // POWER
    task test_power();
      longint started;
      longint accepted_before;

      start_run();
      grant(0, 'h900, 4);
      for (int set = 0; set < 8; set++)
        for (int slice = 0; slice < 8; slice++) begin
          write_line(make_line('h900, set, slice));
          write(address('h901, set, slice, 2), 16'h00F0);
        end
      drain("dirty lines");

      // power-off, with power-on issued at once, while requests keep coming
      for (int i = 0; i < 300; i++)
        read(address('h900 + (i / 64) % 2, (i / 8) % 8, i % 8, i % 4), i % 2);
      wait_cycles(60);
      orderly_power_off = 1'b1;
      reg_write(REG_POWER_CMD, 2);
      reg_write(REG_POWER_CMD, 1);
      started = cycle;
      while (pwr_sw_en === 1'b1 && cycle - started < 8000)
        @(posedge clk);
      if (pwr_sw_en === 1'b1)
        fail("pwr_sw_en never fell after the power-off command");
      check_pool('h900 * 8, 32, "pooled memory when the rail is switched off");
      orderly_power_off = 1'b0;
      wait_port_open("power-on behind power-off", 8000);
      drain("requests across power-off and power-on");

      // repeated commands
      reg_write(REG_POWER_CMD, 1);
      wait_cycles(100);
      reg_check(REG_STATUS, 32'h3F, 32'h3A, "power-on while on");
      reg_check(REG_POWER_CMD, 32'hFFFF_FFFF, 32'h0, "POWER_CMD read");
      for (int set = 0; set < 8; set++)
        write(address('h900, set, set, 0), 16'hFFFF);
      drain("writes before the second power-off");

      orderly_power_off = 1'b1;
      reg_write(REG_POWER_CMD, 2);
      wait_power_state(STATE_OFF, 8000, "power-off");
      orderly_power_off = 1'b0;
      check_pool('h900 * 8, 32, "pooled memory with the rail off");
      reg_write(REG_POWER_CMD, 2);
      wait_cycles(50);
      reg_check(REG_STATUS, 32'h3F, 32'h00, "power-off while off");
      accepted_before = accepted_total;
      for (int i = 0; i < 8; i++)
        read(address('h900, i, i, 0));
      wait_cycles(80);
      if (accepted_total != accepted_before)
        fail("a request was accepted while the controller was off");
      reg_write(REG_POWER_CMD, 1);
      wait_port_open("power-on", 8000);
      for (int set = 0; set < 8; set++)
        for (int slice = 0; slice < 8; slice++)
          read_line(make_line('h900, set, slice));
      drain("reads after power-on");
      reg_check(REG_EVENTS, 32'h1, 32'h0, "power lost event after orderly power cycles");
      revoke(0);
      finish_region(0, 'h900 * 8, 32, "region after the power cycles");
      print_figure("cycles", cycle);
    endtask

    // POWER LOSS
    // The transport holds its answers for a while after power-on is asked for, and the port must stay closed meanwhile.
    task held_check(int length, string what);
      logic [31:0] status;
      longint started;
      started = cycle;
      while (cycle - started < length) begin
        reg_read(REG_STATUS, status);
        if (status[3] && transport.busy_transactions() != 0)
          fail($sformatf("%s: host port opened while %0d memory transactions from before the loss were unanswered",
                         what, transport.busy_transactions()));
      end
    endtask

    task drop_power(string what);
      regulator_fault = 1'b1;
      transport.hold();
      note($sformatf("pwr_sw_good dropped (%s) with %0d host requests and %0d memory transactions outstanding",
                     what, outstanding, transport.busy_transactions()));
      wait_power_state(STATE_LOST, 2000, what);
      reg_check(REG_EVENTS, 32'h1, 32'h1, "power lost event");
      reg_check(REG_STATUS, 32'h20, 32'h0, "synchronized pwr_sw_good during the loss");
      wait_cycles(200);
      regulator_fault = 1'b0;
      host_queue.delete();
      loss_pending = 1'b1;
    endtask

    task check_lost_count(string what);
      logic [31:0] data;
      settle_loss();
      reg_read(REG_LOST_COUNT, data);
      if (int'(data[15:0]) != lost_requests)
        fail($sformatf("%s: LOST_COUNT reads %0d, %0d accepted requests got no response", what, data[15:0], lost_requests));
      reg_write(REG_LOST_COUNT, 0);
      reg_check(REG_LOST_COUNT, 32'hFFFF, 32'h0, "LOST_COUNT after a write");
      reg_write(REG_EVENTS, 32'h1);
      reg_check(REG_EVENTS, 32'h1, 32'h0, "power lost event cleared");
    endtask

    task restore_power(string what);
      reg_write(REG_POWER_CMD, 1);
      held_check(500, what);
      transport.release_held();
      wait_port_open($sformatf("power-on after %s", what), 8000);
      check_lost_count(what);
    endtask

    task lose_power(string what);
      drop_power(what);
      restore_power(what);
    endtask

    // With mem_req_ready held at 0 the port may open before the offered beat has moved, or only after it.
    // Both are legal, so the port is given a while, and the memory port is released if it stays closed.
    task power_on_with_stopped_port(string what, output bit opened);
      logic [31:0] status;
      longint started;
      reg_write(REG_POWER_CMD, 1);
      transport.release_held();
      started = cycle;
      opened  = 1'b0;
      while (!opened && cycle - started < 2500) begin
        reg_read(REG_STATUS, status);
        opened = (int'(status[2:0]) == STATE_ON) && status[3];
      end
      if (!opened) begin
        note($sformatf("%s: host port stays closed while the memory port is stopped", what));
        transport.ready_forced_low = 1'b0;
        wait_port_open($sformatf("power-on after %s", what), 8000);
      end
      check_lost_count(what);
    endtask

    task test_power_loss();
      longint started;

      start_run();
      transport.latency_min     = 60;
      transport.latency_max     = 100;
      transport.ack_latency_min = 40;
      transport.ack_latency_max = 80;
      grant(0, 'hA00, 8);
      for (int set = 0; set < 8; set++)
        for (int slice = 0; slice < 8; slice++)
          write_line(make_line('hA00, set, slice));
      drain("dirty lines");

      // loss during a writeback burst
      for (int i = 0; i < 400; i++)
        write(address('hA01 + (i / 64) % 6, (i / 8) % 8, i % 8, i % 4), (i % 4 == 0) ? 16'h0FF0 : 16'hFFFF);
      started = cycle;
      while (!(transport.in_burst && transport.burst_next >= 1) && cycle - started < 5000)
        @(posedge clk);
      if (!transport.in_burst)
        fail("no writeback burst seen before the power loss");
      lose_power("during a writeback burst");
      for (int set = 0; set < 8; set++)
        for (int slice = 0; slice < 8; slice++)
          read_line(make_line('hA00 + (set + slice) % 7, set, slice));
      drain("reads after the first loss");

      // loss with many fills outstanding
      for (int i = 0; i < 400; i++)
        read(address('hA00 + (i / 64) % 8, (i / 8) % 8, i % 8, i % 4));
      started = cycle;
      while (transport.busy_transactions() < 20 && cycle - started < 3000)
        @(posedge clk);
      lose_power("with fills outstanding");
      for (int i = 0; i < 256; i++) begin
        write(address('hA00 + (i / 64) % 8, (i / 8) % 8, i % 8, i % 4), 16'h00FF);
        read(address('hA00 + (i / 64) % 8, (i / 8) % 8, i % 8, i % 4));
      end
      drain("traffic after the second loss");

      // loss with every column held in a north writeback by memory backpressure and a whole south writeback
      // queued beside it. The south lines lie in a later set, so the north walks reach the columns first.
      transport.latency_min     = 40;
      transport.latency_max     = 60;
      transport.ack_latency_min = 20;
      transport.ack_latency_max = 40;
      grant(1, 'hA10, 4);
      for (int slice = 0; slice < 8; slice++)
        write_line(make_line('hA10, (slice < 4) ? 0 : 32, slice));
      drain("dirty lines of the columns");
      wait_memory_idle("before the held columns");
      transport.ready_forced_low = 1'b1;
      revoke(1);
      wait_cycles(400);
      fork
        begin
          wait_cycles(150);
          transport.ready_forced_low = 1'b0;
        end
      join_none
      lose_power("with every column held in a writeback");
      wait_free(1);
      grant(1, 'hA10, 4);
      for (int slice = 0; slice < 8; slice++)
        read_line(make_line('hA10, (slice < 4) ? 0 : 32, slice));
      drain("reads of the lines written back across the loss");
      revoke(1);
      finish_region(1, 'hA10 * 8, 32, "region of the held columns");

      // loss with hit responses held in the return path, then host_rsp_ready back up
      for (int trial = 0; trial < 2; trial++) begin
        string what;
        what = (trial == 0) ? "with responses held by host_rsp_ready at 0" : "with host_rsp_ready toggling";
        rsp_ready_mode    = (trial == 0) ? READY_LOW : READY_RANDOM;
        rsp_ready_percent = 30;
        for (int i = 0; i < 160; i++)
          read(address('hA00 + (i / 64) % 4, (i / 8) % 8, i % 8, (i / 32) % 4));
        wait_cycles(150);
        fork
          begin
            wait_cycles(60);
            rsp_ready_mode = READY_ALWAYS;
          end
        join_none
        lose_power(what);
        drain("hits after the loss in the return path");
      end

      // a lease that expires while the slices are held in reset, granted again before power-on, then flushed
      grant(2, 'hA20, 1, 900);
      drop_power("with a lease about to expire");
      while (cycle <= model.current(2).end_late + 10)
        @(posedge clk);
      wait_free(2);
      grant(2, 'hA20, 1);
      restore_power("with a lease that expired in reset");
      transport.ack_latency_min = 250;
      transport.ack_latency_max = 300;
      for (int slice = 0; slice < 8; slice++)
        write_line(make_line('hA20, 8 + slice, slice));
      drain("dirty lines of the lease granted during the loss");
      revoke(2);
      finish_region(2, 'hA20 * 8, 8, "region granted again during the loss");
      transport.ack_latency_min = 20;
      transport.ack_latency_max = 40;

      // loss with every column held in a writeback and a second whole writeback queued behind it
      grant(1, 'hA10, 4);
      for (int slice = 0; slice < 8; slice++)
        for (int set = 0; set < 4; set++)
          write_line(make_line('hA10, (slice < 4) ? set : 32 + set, slice));
      drain("four dirty lines in every slice");
      wait_memory_idle("before the second held columns");
      transport.ready_forced_low = 1'b1;
      revoke(1);
      wait_cycles(400);
      fork
        begin
          wait_cycles(150);
          transport.ready_forced_low = 1'b0;
        end
      join_none
      lose_power("with a second writeback behind each held column");
      wait_free(1);
      grant(1, 'hA10, 4);
      for (int slice = 0; slice < 8; slice++)
        for (int set = 0; set < 4; set++)
          read_line(make_line('hA10, (slice < 4) ? set : 32 + set, slice));
      drain("reads of the second held columns");
      revoke(1);
      finish_region(1, 'hA10 * 8, 32, "region of the second held columns");

      // loss with column 0 held in a north writeback until power-on and a whole south writeback queued
      // beside it. Power-up waits for the egress to drain, so the south beats must be gone when it ends.
      begin
        string what;
        bit    opened;
        what = "with column 0 held across power-on";
        grant(1, 'hA10, 4);
        write_line(make_line('hA10, 0, 0));
        write_line(make_line('hA10, 32, 4));
        drain("dirty lines of column 0");
        wait_memory_idle("before column 0 is held");
        transport.ready_forced_low = 1'b1;
        revoke(1);
        wait_cycles(400);
        drop_power(what);
        power_on_with_stopped_port(what, opened);
        transport.ready_forced_low = 1'b0;
        wait_free(1);
        grant(1, 'hA10, 4);
        read_line(make_line('hA10, 0, 0));
        read_line(make_line('hA10, 32, 4));
        write_line(make_line('hA10, 32, 4));
        drain("traffic of column 0 after the loss");
        revoke(1);
        finish_region(1, 'hA10 * 8, 32, "region of the held column 0");
      end

      // clears of LOST_COUNT in the cycle of a loss's count
      reg_write(REG_LOST_COUNT, 0);
      lost_since_clear  = 0;
      regulator_rise_ns = 20.0;
      clear_sweep(CLEAR_LOST);
      regulator_rise_ns = 300.0;

      revoke(0);
      finish_region(0, 'hA00 * 8, 64, "region after the losses");
      print_figure("cycles", cycle);
    endtask

    // MEMORY ERRORS
    task test_mem_errors();
      line_t  line;
      longint errors_before;

      start_run();
      transport.latency_min = 30;
      transport.latency_max = 40;
      grant(0, 'hB00, 16);
      grant(1, 'hB20, 1);

      // fill error with joined requests
      line = make_line('hB00, 4, 2);
      transport.fail_fill[line] = 1'b1;
      errors_before = error_responses;
      read(make_sector(line, 0));
      read(make_sector(line, 1));
      write(make_sector(line, 2));
      read(make_sector(line, 3));
      write(make_sector(line, 0), 16'h00FF);
      drain("requests joined to a failing fill");
      if (error_responses == errors_before)
        fail("no request got an error response from the failed fill");
      if (transport.fill_errors_sent != 1)
        fail($sformatf("%0d fills failed, 1 intended", transport.fill_errors_sent));
      reg_check(REG_FILL_ERR_COUNT, 32'hFFFF, 32'h1, "FILL_ERR_COUNT");
      reg_check(REG_EVENTS, 32'h2, 32'h2, "fill error event");
      read_line(line);
      drain("re-read after the failed fill");

      // writeback acknowledged with an error
      line = make_line('hB00, 5, 6);
      write_line(line);
      drain("dirty line");
      transport.fail_writeback[line] = 1'b1;
      for (int way = 1; way < 9; way++)
        read(address('hB00 + way, 5, 6, 0));
      drain("evictions");
      wait_memory_idle("failing writeback");
      if (transport.writeback_errors_sent != 1)
        fail($sformatf("%0d writebacks failed, 1 intended", transport.writeback_errors_sent));
      reg_check(REG_WB_ERR_COUNT, 32'hFFFF, 32'h1, "WB_ERR_COUNT");
      reg_check(REG_EVENTS, 32'h4, 32'h4, "writeback error event");
      read_line(line);
      drain("re-read after the failed writeback");

      // a flush whose writeback fails still ends
      line = make_line('hB20, 7, 3);
      write_line(line);
      drain("dirty line of the flushed region");
      transport.fail_writeback[line] = 1'b1;
      revoke(1);
      finish_region(1, 'hB20 * 8, 8, "region with a failed writeback");
      reg_check(REG_WB_ERR_COUNT, 32'hFFFF, 32'h2, "WB_ERR_COUNT after the flush");

      // counters and events clear
      reg_write(REG_FILL_ERR_COUNT, 0);
      reg_write(REG_WB_ERR_COUNT, 0);
      reg_check(REG_FILL_ERR_COUNT, 32'hFFFF, 32'h0, "FILL_ERR_COUNT after a write");
      reg_check(REG_WB_ERR_COUNT, 32'hFFFF, 32'h0, "WB_ERR_COUNT after a write");
      reg_write(REG_EVENTS, 32'h6);
      reg_check(REG_EVENTS, 32'h6, 32'h0, "error events cleared");

      // fill errors scattered over a stream
      for (int i = 0; i < 6; i++)
        transport.fail_fill[make_line('hB02, 20 + i, i)] = 1'b1;
      for (int i = 0; i < 6; i++) begin
        read_line(make_line('hB02, 20 + i, i));
        write(address('hB02, 20 + i, i, i % 4), 16'hF0F0);
        read(address('hB03, 20 + i, i, 0));
      end
      drain("scattered fill errors");
      reg_check(REG_FILL_ERR_COUNT, 32'hFFFF, 32'h6, "FILL_ERR_COUNT after the stream");

      // a failed fill in every table entry of one slice, then a good fill in every entry
      for (int i = 0; i < TABLE_DEPTH; i++)
        transport.fail_fill[make_line('hB04, 40 + i, 1)] = 1'b1;
      for (int i = 0; i < TABLE_DEPTH; i++)
        read(address('hB04, 40 + i, 1, 0));
      drain("failed fills in every entry");
      for (int i = 0; i < TABLE_DEPTH; i++)
        read(address('hB05, 40 + i, 1, 0));
      drain("good fills in every entry");
      reg_check(REG_FILL_ERR_COUNT, 32'hFFFF, 32'(6 + TABLE_DEPTH), "FILL_ERR_COUNT after the failed entries");

      // clears in the cycle of a failed fill and of a failed writeback
      transport.latency_min     = 4;
      transport.latency_max     = 8;
      transport.ack_latency_min = 4;
      transport.ack_latency_max = 8;
      clear_sweep(CLEAR_FILL);
      clear_sweep(CLEAR_WRITEBACK);
      revoke(0);
      finish_region(0, 'hB00 * 8, 128, "error region");
      print_figure("cycles", cycle);
    endtask

    // COUNTER CLEARS THAT MEET AN EVENT
    // A write to LOST_COUNT, FILL_ERR_COUNT or WB_ERR_COUNT clears it, and an event in the clear's own
    // cycle may count either way, so the counter then holds 0 or what that event counts. The bench
    // cannot see the cycle of either, so it moves the event against the clear's address phase: 1 ns
    // steps until the counter keeps the event, then 150 ps steps over the 1.2 ns before that point.
    localparam int CLEAR_FILL      = 0;
    localparam int CLEAR_WRITEBACK = 1;
    localparam int CLEAR_LOST      = 2;

    int lost_since_clear = 0;

    function string clear_name(int kind);
      case (kind)
        CLEAR_FILL:      return "FILL_ERR_COUNT";
        CLEAR_WRITEBACK: return "WB_ERR_COUNT";
        default:         return "LOST_COUNT";
      endcase
    endfunction

    function logic [11:0] clear_register(int kind);
      case (kind)
        CLEAR_FILL:      return REG_FILL_ERR_COUNT;
        CLEAR_WRITEBACK: return REG_WB_ERR_COUNT;
        default:         return REG_LOST_COUNT;
      endcase
    endfunction

    task wait_until_transport(string what, int limit, int kind, line_t line, int errors_wanted);
      int waited;
      waited = 0;
      forever begin
        bit ready;
        if (kind == CLEAR_FILL)
          ready = transport.line_busy(line);
        else
          ready = transport.line_busy(line) && !transport.in_burst && transport.busy_transactions() == 1
                  && transport.writeback_errors_sent == errors_wanted;
        if (ready)
          break;
        if (waited > limit) begin
          fail($sformatf("%s: the transport never reached the state for the clear", what));
          break;
        end
        @(posedge clk);
        waited++;
      end
    endtask

    // Requests left in flight by host_rsp_ready at 0, for a power loss to drop
    task requests_in_flight(int count, int first);
      rsp_ready_mode = READY_LOW;
      for (int i = first; i < first + count; i++)
        read(address('hA00 + (i / 64) % 8, (i / 8) % 8, i % 8, i % 4));
      for (int waited = 0; (host_queue.size() != 0 || offer_valid) && waited < 400; waited++)
        @(posedge clk);
      wait_cycles(20);
    endtask

    task loss_settled(string what);
      wait_power_state(STATE_LOST, 2000, what);
      regulator_fault = 1'b0;
      host_queue.delete();
      loss_pending   = 1'b1;
      rsp_ready_mode = READY_ALWAYS;
      reg_write(REG_POWER_CMD, 1);
      transport.release_held();
      wait_port_open($sformatf("power-on after %s", what), 8000);
      settle_loss();
    endtask

    // One trial: the counter is brought to a known count, then an event that adds counted is made
    // offset_ns after the address phase of the clearing write, and the counter is read again.
    task clear_trial(int kind, realtime offset_ns, output int count_before, output int counted, output int count_after);
      logic [31:0] value;
      line_t       lines [4];
      line_t       held;
      int          errors_wanted;
      realtime     start_ns;
      ahb_job_t    jobs[$];
      ahb_result_t results[$];
      string       what;

      what = $sformatf("%s clear with the event %0d ps after its address phase", clear_name(kind), longint'(offset_ns * 1000.0));
      jobs.push_back(access(1'b1, clear_register(kind), 32'h0));

      // count before the clear
      case (kind)
        CLEAR_FILL: begin
          for (int k = 0; k < 4; k++)
            lines[k] = make_line('hB0A, 62, 2 * k + 1);
          reg_write(REG_FILL_ERR_COUNT, 0);
          for (int k = 0; k < 3; k++) begin
            transport.fail_fill[lines[k]] = 1'b1;
            read(make_sector(lines[k], k));
          end
          drain(what);
          wait_memory_idle(what);
          held = lines[3];
          transport.fail_fill_every_beat[held] = 1'b1;
          transport.hold_line[held] = 1'b1;
          read(make_sector(held, 0));
          wait_until_transport(what, 400, kind, held, 0);
          counted = 1;
        end

        CLEAR_WRITEBACK: begin
          for (int k = 0; k < 4; k++)
            lines[k] = make_line('hB20, 9, 2 * k);
          reg_write(REG_WB_ERR_COUNT, 0);
          grant(1, 'hB20, 1);
          for (int k = 0; k < 4; k++)
            write(make_sector(lines[k], 0));
          drain(what);
          wait_memory_idle(what);
          errors_wanted = transport.writeback_errors_sent + 3;
          held = lines[3];
          for (int k = 0; k < 4; k++)
            transport.fail_writeback[lines[k]] = 1'b1;
          transport.hold_line[held] = 1'b1;
          revoke(1);
          wait_until_transport(what, 2000, kind, held, errors_wanted);
          counted = 1;
        end

        default: begin
          if (lost_since_clear == 0) begin
            requests_in_flight(15, 0);
            regulator_fault = 1'b1;
            transport.hold();
            loss_settled($sformatf("the loss before the %s", what));
            lost_since_clear = lost_requests;
          end
          requests_in_flight(24, 100);
        end
      endcase

      reg_read(clear_register(kind), value);
      count_before = int'(value[15:0]);
      if (kind != CLEAR_LOST && count_before != 3)
        fail($sformatf("%s: %s reads %0d after three failures", what, clear_name(kind), count_before));
      if (kind == CLEAR_LOST && count_before != lost_since_clear)
        fail($sformatf("%s: LOST_COUNT reads %0d, %0d requests were dropped since the last clear", what, count_before, lost_since_clear));

      // the clear and the event
      start_ns = hclk_edge_after($realtime + 12.0);
      fork
        ahb_chain(jobs, start_ns, results);
        begin
          at_time(start_ns + offset_ns);
          if (kind == CLEAR_LOST) begin
            regulator_fault = 1'b1;
            pwr_sw_good     = 1'b0;
            transport.hold();
          end else begin
            transport.hold_line.delete(held);
          end
        end
      join
      if (results[0].error)
        fail($sformatf("%s: the write ended with ERROR", what));

      // count after the clear
      case (kind)
        CLEAR_FILL: begin
          drain(what);
          wait_memory_idle(what);
        end
        CLEAR_WRITEBACK: begin
          finish_region(1, 'hB20 * 8, 8, what);
          wait_memory_idle(what);
        end
        default: begin
          loss_settled(what);
          counted = lost_requests;
        end
      endcase
      reg_read(clear_register(kind), value);
      count_after = int'(value[15:0]);
      lost_since_clear = (kind == CLEAR_LOST) ? count_after : lost_since_clear;
    endtask

    // One clear against its event, counted into trials and wrong; the count read after it is returned.
    task judged_clear(int kind, realtime offset_ns, inout int trials, inout int wrong, output int count_after);
      int count_before;
      int counted;

      clear_trial(kind, offset_ns, count_before, counted, count_after);
      trials++;
      if (count_after != 0 && count_after != counted) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("%s reads %0d after a clear that met an event %0d ps after its address phase (%0d before it, the event counts %0d): 0 or %0d expected",
                         clear_name(kind), count_after, longint'(offset_ns * 1000.0), count_before, counted, counted));
      end
    endtask

    task clear_sweep(int kind);
      int      count_after;
      int      trials;
      int      wrong;
      bit      kept;
      realtime kept_ns;
      realtime offset_ns;

      trials = 0;
      wrong  = 0;
      kept   = 1'b0;
      offset_ns = -3.0;
      while (!kept && offset_ns <= 40.0) begin
        judged_clear(kind, offset_ns, trials, wrong, count_after);
        if (count_after != 0) begin
          kept    = 1'b1;
          kept_ns = offset_ns;
        end
        offset_ns += 1.0;
      end
      if (!kept) begin
        fail($sformatf("%s: every clear up to 40 ns before its event came after it", clear_name(kind)));
        return;
      end

      for (offset_ns = kept_ns - 1.2; offset_ns < kept_ns - 0.001; offset_ns += 0.150) begin
        judged_clear(kind, offset_ns, trials, wrong, count_after);
      end
      note($sformatf("%s clears against events: %0d trials, the event kept from %0d ps, %0d wrong",
                     clear_name(kind), trials, longint'(kept_ns * 1000.0), wrong));
      if (wrong > 0)
        fail($sformatf("%s clear sweep: %0d of %0d trials neither 0 nor the event's count", clear_name(kind), wrong, trials));
    endtask

    // AHB
    task test_ahb();
      logic [31:0] first;
      logic [31:0] second;
      longint      first_start;
      longint      first_end;

      start_run();
      reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      reg_check(REG_STATUS, 32'h3F, 32'h3A, "STATUS when on");
      reg_check(REG_POWER_CMD, 32'hFFFF_FFFF, 32'h0, "POWER_CMD read");

      // timer
      reg_read(REG_TIMER, first);
      first_start = ahb_start_cycle;
      first_end   = ahb_end_cycle;
      if (longint'(first) > first_end - reset_release_cycle + 4 || longint'(first) + 4 < first_start - reset_release_cycle - 8)
        fail($sformatf("TIMER reads %0d, %0d to %0d cycles after reset", first,
                       first_start - reset_release_cycle, first_end - reset_release_cycle));
      wait_cycles(300);
      reg_read(REG_TIMER, second);
      if (longint'(second - first) < ahb_start_cycle - first_end - 2 || longint'(second - first) > ahb_end_cycle - first_start + 2)
        fail($sformatf("TIMER advanced by %0d between reads %0d to %0d cycles apart", second - first,
                       ahb_start_cycle - first_end, ahb_end_cycle - first_start));

      // region registers of every slot
      for (int slot = 0; slot < 16; slot++) begin
        reg_write(region_register(slot, REGION_BASE), 32'h00A0_0000 + 32'(slot * 'h111));
        reg_write(region_register(slot, REGION_SIZE), 32'h0100_0000 | 32'(slot + 1));
        reg_write(region_register(slot, REGION_EXPIRY), 32'hC000_0000 + 32'(slot));
      end
      for (int slot = 0; slot < 16; slot++) begin
        reg_check(region_register(slot, REGION_BASE), 32'h00FF_FFFF, 32'h00A0_0000 + 32'(slot * 'h111), "REGION_BASE");
        reg_check(region_register(slot, REGION_SIZE), 32'h01FF_FFFF, 32'h0100_0000 | 32'(slot + 1), "REGION_SIZE");
        reg_check(region_register(slot, REGION_EXPIRY), 32'hFFFF_FFFF, 32'hC000_0000 + 32'(slot), "REGION_EXPIRY");
        reg_check(region_register(slot, REGION_CTRL), 32'h103, 32'h0, "REGION_CTRL after reset");
      end

      // sizes and unmapped addresses
      reg_expect_error(1'b1, region_register(2, REGION_BASE), 3'd0);
      reg_expect_error(1'b1, region_register(2, REGION_BASE), 3'd1);
      reg_expect_error(1'b0, REG_STATUS, 3'd0);
      reg_expect_error(1'b0, REG_ID, 3'd1);
      reg_check(region_register(2, REGION_BASE), 32'h00FF_FFFF, 32'h00A0_0222, "REGION_BASE after refused writes");
      reg_expect_error(1'b0, 12'h020, 3'd2);
      reg_expect_error(1'b1, 12'h040, 3'd2);
      reg_expect_error(1'b0, 12'h0FC, 3'd2);
      reg_expect_error(1'b0, 12'h200, 3'd2);
      reg_expect_error(1'b1, 12'h204, 3'd2);
      reg_expect_error(1'b0, 12'hFFC, 3'd2);

      // control values without an action
      reg_write(region_register(4, REGION_CTRL), 0);
      reg_check(region_register(4, REGION_CTRL), 32'h103, 32'h0, "REGION_CTRL after writing 0");
      reg_write(REG_POWER_CMD, 7);
      wait_cycles(50);
      reg_check(REG_STATUS, 32'h1F, 32'h1A, "STATUS after an unknown power command");

      // a lease granted from the register values, then traffic
      grant(3, 'hC00, 1);
      reg_write(region_register(3, REGION_BASE), 32'h0000_1234);
      reg_write(region_register(3, REGION_SIZE), 32'h0000_0040);
      reg_check(region_register(3, REGION_BASE), 32'h00FF_FFFF, 32'h0000_6000, "REGION_BASE of an active region after a write");
      reg_check(region_register(3, REGION_SIZE), 32'h01FF_FFFF, 32'h0000_0008, "REGION_SIZE of an active region after a write");
      read_line(make_line('hC00, 0, 0));
      read(address('hC01, 0, 0, 0));
      drain("reads around the lease");
      revoke(3);
      finish_region(3, 'hC00 * 8, 8, "AHB test region");
      reg_check(REG_EVENTS, 32'hF, 32'h0, "EVENTS");
      assert_sweep();
      print_figure("cycles", cycle);
    endtask


    // RST_N ASSERTED UNDER STATUS READS
    // With the controller on and the host port open, eight back-to-back STATUS reads, and rst_n
    // requested at a point swept in 150 ps steps over 12 hclk cycles from the first read's address
    // phase, held 6 to 12 cycles. A read that ends OKAY returns STATUS from before the reset (0x3A) or
    // from the power-up after it.
    task assert_sweep();
      ahb_job_t    jobs[$];
      ahb_result_t results[$];
      int          cases;
      int          wrong;

      for (int i = 0; i < 8; i++)
        jobs.push_back(access(1'b0, REG_STATUS));
      cases = 0;
      wrong = 0;

      for (int step = 0; step * 150 <= 12 * 2500; step++) begin
        realtime start_ns;
        int      length;
        bit      bad;
        length   = 6 + step % 7;
        start_ns = hclk_edge_after($realtime + 1.0);
        fork
          ahb_chain(jobs, start_ns, results);
          begin
            at_time(start_ns + 0.150 * step);
            reset_begin();
            repeat (length - 1)
              @(negedge clk);
            #(period_ns / 4.0);
            reset_end();
          end
        join

        bad = 1'b0;
        foreach (results[i]) begin
          if (!results[i].error && !status_plausible(results[i].rdata)) begin
            bad = 1'b1;
            if (wrong < 4)
              fail($sformatf("rst_n of %0d cycles requested %0d ps after the first address phase: STATUS read %0d ended OKAY with 0x%08h, %0d cycles after its address phase",
                             length, 150 * step, i, results[i].rdata, results[i].end_cycle - results[i].start_cycle));
          end
        end
        wrong += bad;
        cases++;
        wait_port_open($sformatf("power-up after rst_n requested %0d ps after the first STATUS read", 150 * step));
      end

      note($sformatf("rst_n assertion swept under back-to-back STATUS reads: %0d cases, %0d wrong", cases, wrong));
      if (wrong > 0)
        fail($sformatf("rst_n assertion sweep: %0d of %0d cases with a wrong STATUS read", wrong, cases));
    endtask

`ifdef RMC_BENCH_PROBES
    // CORE RESETS UNDER STATUS AND TIMER READS
    // Back-to-back reads of STATUS and TIMER run while rst_n is asserted 500 times, for 4 to 12 cycles
    // each, 40 to 160 cycles apart. A read that ends OKAY returns its own register: STATUS as
    // status_plausible allows, and TIMER within the cycles since the reset before it.
    longint releases[$];

    function bit timer_plausible(logic [31:0] value, longint first, longint last);
      longint since;
      for (int i = releases.size() - 1; i >= 0; i--) begin
        since = (releases[i] <= first) ? first - releases[i] - 12 : 0;
        if (releases[i] <= last && longint'(value) >= since && longint'(value) <= last - releases[i] + 4)
          return 1'b1;
        if (releases[i] <= first)
          break;
      end
      return 1'b0;
    endfunction

    task test_crossing();
      ahb_job_t jobs[$];
      bit       done;
      int       resets;
      int       reads;
      int       wrong;
      int       zeros;
      int       swapped;
      int       errors_seen;

      start_run();
      grant(0, 'hE00, 1);
      releases.push_back(reset_release_cycle);
      jobs.push_back(access(1'b0, REG_STATUS));
      jobs.push_back(access(1'b0, REG_TIMER));
      done        = 1'b0;
      resets      = 0;
      reads       = 0;
      wrong       = 0;
      zeros       = 0;
      swapped     = 0;
      errors_seen = 0;

      fork
        while (!done) begin
          ahb_result_t results[$];
          ahb_chain(jobs, hclk_edge_after($realtime + 0.5), results);
          foreach (results[i]) begin
            string problem;
            reads++;
            problem = "";
            if (results[i].error)
              errors_seen++;
            else if (i == 0 && !status_plausible(results[i].rdata))
              problem = "STATUS";
            else if (i == 1 && !timer_plausible(results[i].rdata, results[i].start_cycle, results[i].end_cycle))
              problem = "TIMER";
            if (problem != "") begin
              wrong++;
              if (results[i].rdata == '0)
                zeros++;
              else if (i == 0 ? timer_plausible(results[i].rdata, results[i].start_cycle, results[i].end_cycle)
                              : status_plausible(results[i].rdata))
                swapped++;
              if (wrong <= 4)
                fail($sformatf("%s read in cycles %0d to %0d, after %0d core resets, ended OKAY with 0x%08h (last release cycle %0d)",
                               problem, results[i].start_cycle, results[i].end_cycle, resets, results[i].rdata,
                               releases[releases.size() - 1]));
            end
          end
        end
        begin
          for (resets = 0; resets < 500; resets++) begin
            wait_cycles(random.range(40, 160));
            @(negedge clk);
            #(period_ns / 4.0);
            reset_begin();
            repeat (random.range(4, 12) - 1)
              @(negedge clk);
            #(period_ns / 4.0);
            reset_end();
            releases.push_back(reset_release_cycle);
          end
          wait_cycles(100);
          done = 1'b1;
        end
      join

      note($sformatf("%0d core resets under %0d STATUS and TIMER reads (%0d with ERROR), crossing wires delayed by %0d ps: %0d wrong, %0d of them 0 and %0d the other register's value",
                     resets, reads, errors_seen, crossing_delay_ps, wrong, zeros, swapped));
      if (crossing_delay_ps > 0 && crossing_skewed == 0)
        fail("the crossing delay never showed at the register block");
      if (wrong > 0)
        fail($sformatf("%0d of %0d STATUS and TIMER reads across %0d core resets ended OKAY with another value", wrong, reads, resets));
      wait_port_open("power-up after the last core reset");
      print_figure("cycles", cycle);
    endtask
`endif

    // PROTOCOL MODEL COUNTEREXAMPLES
    task test_model_cases();
      longint started;
      longint expiry_cycle;
      longint page;
      line_t  line;
      int     other;

      start_run();
      grant(0, 'hD00, 8);

      // victim re-read, once for each way
      transport.latency_min     = 20;
      transport.latency_max     = 20;
      transport.ack_latency_min = 40;
      transport.ack_latency_max = 50;
      for (int way = 0; way < 4; way++) begin
        for (int b = 0; b < 4; b++)
          read(address('hD01 + b, 1 + way, 0, 0));
        drain("victim case fills");
        for (int b = 0; b < 4; b++)
          write(address('hD01 + b, 1 + way, 0, 0));
        drain("victim case writes");
        read(address('hD05, 1 + way, 0, 0));
        read(address('hD01 + way, 1 + way, 0, 0));
        drain("victim case reads");
        wait_memory_idle("victim case writeback");
      end

      // same-sector read behind a miss
      transport.latency_min = 12;
      transport.latency_max = 12;
      read(address('hD06, 8, 0, 0));
      read(address('hD06, 8, 0, 0));
      drain("two reads of one missing sector");

      // miss with every way reserved
      transport.latency_min = 25;
      transport.latency_max = 30;
      for (int b = 0; b < 4; b++)
        read(address('hD01 + b, 9, 0, 0));
      read(address('hD05, 9, 0, 0));
      drain("fifth miss to a set with every way reserved");

      // eviction during a flush, with the dirty line installed at each place of the order
      transport.latency_min     = 15;
      transport.latency_max     = 15;
      for (int place = 0; place < 4; place++) begin
        transport.ack_latency_min = 10;
        transport.ack_latency_max = 20;
        line = make_line('hD10 + place, 60 + place, 0);
        page = longint'(line[29:6]);
        grant_pages(1 + place, page, 1, 0, 1'b0);
        other = 0;
        for (int k = 0; k < 4; k++) begin
          if (k == place)
            write(make_sector(line, 0));
          else begin
            read(address('hD01 + other, 60 + place, 0, 0));
            other++;
          end
          drain("eviction case set-up");
        end
        wait_memory_idle("eviction case set-up");
        transport.ack_latency_min = 60;
        transport.ack_latency_max = 70;
        revoke(1 + place);
        read(address('hD05, 60 + place, 0, 0));
        finish_region(1 + place, page, 1, $sformatf("flush with an eviction, dirty line placed %0d", place));
        drain("eviction case read");
        wait_memory_idle("eviction case writeback");
      end
      transport.ack_latency_min = 10;
      transport.ack_latency_max = 30;

      // flush behind a write miss, with the lease ending around the cycle after the write is accepted
      transport.latency_min = 30;
      transport.latency_max = 30;
      for (int trial = 0; trial < 6; trial++) begin
        line = make_line('hD20 + trial, 0, 1 + trial);
        page = longint'(line[29:6]);
        grant_pages(6 + trial, page, 1, 160, 1'b0);
        expiry_cycle = model.current(6 + trial).end_early + 4;
        while (cycle < expiry_cycle + 5 * trial - 3)
          @(posedge clk);
        write(make_sector(line, 0));
        while (cycle <= model.current(6 + trial).end_late)
          @(posedge clk);
        finish_region(6 + trial, page, 1, $sformatf("flush behind a write miss, trial %0d", trial));
        for (int b = 0; b < 4; b++)
          read(address('hD01 + b, 0, 1 + trial, 1));
        drain("evictions after the flush");
        wait_memory_idle("evictions after the flush");
      end

      // responses held across a power loss, with the one held fill in each slice in turn
      transport.latency_min = 20;
      transport.latency_max = 20;
      for (int slice = 0; slice < 8; slice++) begin
        string what;
        what = $sformatf("power loss with a held fill in slice %0d", slice);
        transport.hold();
        read(address('hD06, 40, slice, 0));
        started = cycle;
        while (transport.busy_transactions() == 0 && cycle - started < 500)
          @(posedge clk);
        if (transport.busy_transactions() == 0)
          fail($sformatf("%s: the read miss sent no fill", what));
        regulator_fault = 1'b1;
        wait_power_state(STATE_LOST, 2000, what);
        regulator_fault = 1'b0;
        loss_pending = 1'b1;
        reg_write(REG_POWER_CMD, 1);
        held_check(600, what);
        transport.release_held();
        wait_port_open($sformatf("power-on after the %s", what), 8000);
        settle_loss();
        reg_check(REG_LOST_COUNT, 32'hFFFF, 32'(lost_requests), $sformatf("LOST_COUNT after the %s", what));
        reg_write(REG_LOST_COUNT, 0);
        read(address('hD07, 40, slice, 0));
        read(address('hD06, 40, slice, 0));
        drain("reads after the held fill");
      end

      // fill read offered on a stopped memory port at a power loss, then new misses in the slice
      transport.latency_min     = 100;
      transport.latency_max     = 120;
      transport.ack_latency_min = 60;
      transport.ack_latency_max = 80;
      for (int trial = 0; trial < 2; trial++) begin
        string what;
        int    slice;
        bit    opened;
        slice = (trial == 0) ? 2 : 7;
        what  = $sformatf("power loss with a fill of slice %0d offered on the stopped memory port", slice);
        wait_memory_idle("before the stopped fill");
        transport.ready_forced_low = 1'b1;
        read(address('hD06, 48, slice, 0));
        started = cycle;
        while (!(mem_req_valid && !mem_req_write) && cycle - started < 300)
          @(posedge clk);
        if (!mem_req_valid)
          fail($sformatf("%s: the read miss offered no fill", what));
        drop_power(what);
        power_on_with_stopped_port(what, opened);
        for (int k = 0; k < 3; k++)
          read_line(make_line('hD02 + k, 48, slice));
        read(address('hD06, 48, slice, 0));
        if (opened)
          wait_cycles(80);
        transport.ready_forced_low = 1'b0;
        drain("misses after the stopped fill");
        wait_memory_idle("after the stopped fill");
        read_line(make_line('hD06, 48, slice));
        drain("read-back after the stopped fill");
      end

      // writeback beat 0 offered on a stopped memory port at a power loss, then new misses in the slice
      for (int trial = 0; trial < 2; trial++) begin
        string what;
        int    slice;
        bit    opened;
        data_t written [4];
        slice = (trial == 0) ? 5 : 0;
        what  = $sformatf("power loss with a writeback of slice %0d offered on the stopped memory port", slice);
        grant(12, 'hD30, 1);
        line = make_line('hD30, 49, slice);
        write_line(line);
        drain("dirty line for the stopped writeback");
        wait_memory_idle("before the stopped writeback");
        transport.ready_forced_low = 1'b1;
        revoke(12);
        started = cycle;
        while (!(mem_req_valid && mem_req_write) && cycle - started < 600)
          @(posedge clk);
        if (!(mem_req_valid && mem_req_write))
          fail($sformatf("%s: the flush offered no writeback", what));
        for (int b = 0; b < 4; b++)
          written[b] = model.value(make_sector(line, b));
        drop_power(what);
        power_on_with_stopped_port(what, opened);
        for (int k = 0; k < 3; k++)
          read_line(make_line('hD02 + k, 49, slice));
        if (opened)
          wait_cycles(80);
        transport.ready_forced_low = 1'b0;
        drain("misses after the stopped writeback");
        wait_memory_idle("after the stopped writeback");
        for (int b = 0; b < 4; b++)
          if (pool.read(make_sector(line, b)) !== written[b])
            fail($sformatf("%s: pooled memory holds %032h for sector 0x%08h, the offered writeback carried %032h",
                           what, pool.read(make_sector(line, b)), make_sector(line, b), written[b]));

        // The cache lost the line with the rail, so the host sees whatever the pool now holds.
        model.lose_line(line);
        wait_free(12);
      end

      revoke(0);
      finish_region(0, 'hD00 * 8, 64, "model case region");
      print_figure("cycles", cycle);
    endtask
  endclass

  rmc_bench bench;

  // MAIN
  initial begin
    longint limit;
    limit = 30000;
    if ($test$plusargs("test=random"))
      limit = 40000;
    if ($test$plusargs("test=lease") || $test$plusargs("test=power_loss") || $test$plusargs("test=model_cases")
        || $test$plusargs("test=mem_errors"))
      limit = 80000;
    if ($test$plusargs("test=resets") || $test$plusargs("test=ahb") || $test$plusargs("test=crossing"))
      limit = 120000;
    repeat (limit)
      @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bench_fault=%s", bench_fault));
`ifdef RMC_BENCH_PROBES
    void'($value$plusargs("bench_fault_strobe=%d", held_fault_strobe));
`endif

    bench            = new();
    random           = new(seed);
    pool             = new();
    model            = new(pool);
    transport_random = new(seed * 7919 + 17);
    transport        = new(pool, model, transport_random);
    for (int id = 0; id < 256; id++) begin
      requests[id].busy    = 1'b0;
      requests[id].lease   = OUTCOME_ERR;
      id_busy[id]          = 1'b0;
      quarantine_until[id] = 0;
    end

`ifdef RMC_BENCH_PROBES
    crossing_start();
`endif
    case (bench_fault)
      "", "mem_rsp_ready", "host_req_ready": ;
`ifdef RMC_BENCH_PROBES
      "held_base", "held_last", "held_size", "held_expiry", "grant_past": ;
`endif
      default: fail($sformatf("unknown bench fault %s (the held-operand faults need RMC_BENCH_PROBES)", bench_fault));
    endcase

    case (test_name)
      "workload":     bench.test_workload();
      "random":       bench.test_random();
      "conflicts":    bench.test_conflicts();
      "lease":        bench.test_lease();
      "backpressure": bench.test_backpressure();
      "resets":       bench.test_resets();
      "power":        bench.test_power();
      "power_loss":   bench.test_power_loss();
      "mem_errors":   bench.test_mem_errors();
      "model_cases":  bench.test_model_cases();
      "ahb":          bench.test_ahb();
`ifdef RMC_BENCH_PROBES
      "crossing":     bench.test_crossing();
`endif
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    bench.drain("end of run", 5000);
    bench.wait_memory_idle("end of run", 5000);
    note($sformatf("%0d requests accepted, %0d responses, %0d error responses", accepted_total, responses_total, error_responses));
`ifdef RMC_BENCH_PROBES
    held_report();
`endif
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
