// Remote-memory cache controller: eight cache slices on VDD_SW around an always-on spine.
module rmc_top
  import rmc_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic                     clk,
  input  logic                     rst_n,

  // HOST REQUEST
  input  logic                     host_req_valid,
  output logic                     host_req_ready,
  input  logic                     host_req_write,
  input  logic [ADDR_BITS-1:4]     host_req_addr,
  input  logic [BE_BITS-1:0]       host_req_be,
  input  logic [DATA_BITS-1:0]     host_req_wdata,
  input  logic [ID_BITS-1:0]       host_req_id,

  // HOST RESPONSE
  output logic                     host_rsp_valid,
  input  logic                     host_rsp_ready,
  output logic [ID_BITS-1:0]       host_rsp_id,
  output logic [DATA_BITS-1:0]     host_rsp_rdata,
  output logic                     host_rsp_write,
  output logic                     host_rsp_err,

  // MEMORY REQUEST
  output logic                     mem_req_valid,
  input  logic                     mem_req_ready,
  output logic                     mem_req_write,
  output logic [ADDR_BITS-1:6]     mem_req_addr,
  output logic [ID_BITS-1:0]       mem_req_id,
  output logic [1:0]               mem_req_beat,
  output logic [DATA_BITS-1:0]     mem_req_wdata,

  // MEMORY RESPONSE
  input  logic                     mem_rsp_valid,
  output logic                     mem_rsp_ready,
  input  logic [ID_BITS-1:0]       mem_rsp_id,
  input  logic [1:0]               mem_rsp_beat,
  input  logic                     mem_rsp_write_ack,
  input  logic                     mem_rsp_err,
  input  logic [DATA_BITS-1:0]     mem_rsp_rdata,

  // AHB-LITE
  input  logic                     hclk,
  input  logic                     hresetn,
  input  logic                     ahb_hsel,
  input  logic [11:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic [31:0]              ahb_hrdata,

  // POWER STATE
  output logic                     pwr_sw_en,
  input  logic                     pwr_sw_good,     // asynchronous

  // TEST
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int RSP_BITS  = ID_BITS + DATA_BITS + 2;                          // {id, rdata, write, err}
  localparam int MREQ_BITS = 1 + SLINE_BITS + ENTRY_BITS + 2 + DATA_BITS;      // {write, line, entry, beat, wdata}
  localparam int OUT_BITS  = 1 + 1 + RSP_BITS + 1 + MREQ_BITS + 1 + 5 + 1 + 1 + SLICE_CHAINS;

  // CORE RESET
  // rst_n arrives with 530 ps of its period gone, too late to reach every register of the spine in
  // the same cycle, so the core logic takes it through one register and enters and leaves reset a
  // cycle after the port. The sequencer and the two ready outputs take the port's rst_n, so that
  // pwr_sw_en, host_req_ready and mem_rsp_ready hold their reset values from the first reset edge on.
  // The register is kept apart from the ready registers that take rst_n too (keep on both), which
  // synthesis would otherwise merge into it, so that each ready output stands beside its pin.
  logic core_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // POWER SEQUENCER
  logic       switch_enable;
  logic       clamp_open;
  logic       clamp_enable;
  logic       slice_run;
  logic       path_run;
  logic       port_open;
  logic       good_seen;
  logic [2:0] power_state;
  logic       power_on;
  logic       power_off;
  logic       power_lost;
  logic       lost_valid;
  logic [9:0] lost_count;
  logic       power_flush_start;
  logic       power_flush_done;
  logic       flush_hold;
  logic       init_done_all;
  logic       idle_all;
  logic       memory_quiet;
  logic       accept;
  logic       delivered;

  rmc_power_seq u_power_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .pwr_sw_en         (switch_enable),
    .pwr_sw_good       (pwr_sw_good),
    .good              (good_seen),
    .power_on          (power_on),
    .power_off         (power_off),
    .init_done_all     (init_done_all),
    .idle_all          (idle_all),
    .memory_quiet      (memory_quiet),
    .power_flush_done  (power_flush_done),
    .accept            (accept),
    .delivered         (delivered),
    .clamp_open        (clamp_open),
    .slice_run         (slice_run),
    .port_open         (port_open),
    .power_flush_start (power_flush_start),
    .flush_hold        (flush_hold),
    .state             (power_state),
    .power_lost        (power_lost),
    .lost_valid        (lost_valid),
    .lost_count        (lost_count)
  );

  // The sequencer's flops shift scan data in test mode, and the slices' chains need VDD_SW, so
  // test_mode holds the rail request at 1 after its flop, as it holds the clamps open.
  assign pwr_sw_en    = switch_enable || test_mode;
  assign clamp_enable = clamp_open || test_mode;

  // The slice resets and the top's state for the slices follow slice_run on the same edge.
  logic [SLICES-1:0] slice_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      path_run    <= 1'b0;
      slice_rst_n <= '0;
    end else begin
      path_run    <= slice_run;
      slice_rst_n <= {SLICES{slice_run}};
    end
  end

  // LEASE UNIT
  logic                               lease_write;
  logic [REGION_BITS-1:0]             lease_region;
  logic [1:0]                         lease_field;
  logic [31:0]                        lease_wdata;
  logic [31:0]                        lease_rdata;
  logic                               lease_busy;
  logic                               grant_refused;
  logic [31:0]                        timer;
  logic [REGIONS-1:0]                 region_active;
  logic [REGIONS-1:0][PAGE_BITS-1:0]  region_base;
  logic [REGIONS-1:0][PAGE_BITS-1:0]  region_last;
  logic [REGIONS-1:0][EPOCH_BITS-1:0] region_epoch;
  logic                               flush_valid;
  logic [4:0]                         flush_region;
  logic [PAGE_BITS-1:0]               flush_first;
  logic [PAGE_BITS-1:0]               flush_last;
  logic                               flush_take;
  logic [SLICES-1:0]                  flush_done_seen;
  logic [SLICES-1:0][4:0]             flush_region_seen;

  rmc_lease u_lease (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .path_run          (path_run),
    .scan_en           (scan_en),
    .reg_write         (lease_write),
    .reg_region        (lease_region),
    .reg_field         (lease_field),
    .reg_wdata         (lease_wdata),
    .reg_rdata         (lease_rdata),
    .busy              (lease_busy),
    .grant_refused     (grant_refused),
    .timer             (timer),
    .region_active     (region_active),
    .region_base       (region_base),
    .region_last       (region_last),
    .region_epoch      (region_epoch),
    .flush_hold        (flush_hold),
    .power_flush_start (power_flush_start),
    .power_flush_done  (power_flush_done),
    .flush_valid       (flush_valid),
    .flush_region      (flush_region),
    .flush_first       (flush_first),
    .flush_last        (flush_last),
    .flush_take        (flush_take),
    .flush_done        (flush_done_seen),
    .flush_done_region (flush_region_seen)
  );

  // HOST INGRESS
  logic [SLICES-1:0]      credit_return;
  logic [SLICES-1:0]      spine_valid;
  logic                   spine_write;
  logic                   spine_flush;
  logic [SLINE_BITS-1:0]  spine_line;
  logic [SECTOR_BITS-1:0] spine_sector;
  logic [EPOCH_BITS-1:0]  spine_epoch;
  logic [BE_BITS-1:0]     spine_be;
  logic [DATA_BITS-1:0]   spine_wdata;
  logic [ID_BITS-1:0]     spine_id;
  logic                   error_valid;
  logic                   error_taken;
  logic [ID_BITS-1:0]     error_id;
  logic                   error_write;
  logic                   deliver_valid;
  logic [SLICE_BITS-1:0]  deliver_slice;

  rmc_host_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (rst_n),
    .path_run       (path_run),
    .port_open      (port_open),
    .scan_en        (scan_en),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_addr  (host_req_addr),
    .host_req_be    (host_req_be),
    .host_req_wdata (host_req_wdata),
    .host_req_id    (host_req_id),
    .accept         (accept),
    .region_active  (region_active),
    .region_base    (region_base),
    .region_last    (region_last),
    .region_epoch   (region_epoch),
    .flush_valid    (flush_valid),
    .flush_region   (flush_region),
    .flush_first    (flush_first),
    .flush_last     (flush_last),
    .flush_take     (flush_take),
    .credit_return  (credit_return),
    .spine_valid    (spine_valid),
    .spine_write    (spine_write),
    .spine_flush    (spine_flush),
    .spine_line     (spine_line),
    .spine_sector   (spine_sector),
    .spine_epoch    (spine_epoch),
    .spine_be       (spine_be),
    .spine_wdata    (spine_wdata),
    .spine_id       (spine_id),
    .error_valid    (error_valid),
    .error_taken    (error_taken),
    .error_id       (error_id),
    .error_write    (error_write),
    .deliver_valid  (deliver_valid),
    .deliver_slice  (deliver_slice)
  );

  // MEMORY RESPONSE BUS
  logic                  sent_valid;
  logic [SLICE_BITS-1:0] sent_slice;
  logic [ENTRY_BITS-1:0] sent_entry;
  logic                  sent_fill;
  logic                  egress_idle;
  logic [SLICES-1:0]          mrsp_valid;
  logic [1:0][ENTRY_BITS-1:0] mrsp_entry;      // east stage, west stage
  logic [1:0][1:0]            mrsp_beat;
  logic [1:0]                 mrsp_write_ack;
  logic [1:0]                 mrsp_err;
  logic [1:0][DATA_BITS-1:0]  mrsp_rdata;
  logic                  fill_error;
  logic                  writeback_error;

  rmc_mem_response u_mem_response (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (rst_n),
    .path_run          (path_run),
    .mem_rsp_valid     (mem_rsp_valid),
    .mem_rsp_ready     (mem_rsp_ready),
    .mem_rsp_id        (mem_rsp_id),
    .mem_rsp_beat      (mem_rsp_beat),
    .mem_rsp_write_ack (mem_rsp_write_ack),
    .mem_rsp_err       (mem_rsp_err),
    .mem_rsp_rdata     (mem_rsp_rdata),
    .sent_valid        (sent_valid),
    .sent_slice        (sent_slice),
    .sent_entry        (sent_entry),
    .sent_fill         (sent_fill),
    .egress_idle       (egress_idle),
    .mrsp_valid        (mrsp_valid),
    .mrsp_entry        (mrsp_entry),
    .mrsp_beat         (mrsp_beat),
    .mrsp_write_ack    (mrsp_write_ack),
    .mrsp_err          (mrsp_err),
    .mrsp_rdata        (mrsp_rdata),
    .memory_quiet      (memory_quiet),
    .fill_error        (fill_error),
    .writeback_error   (writeback_error)
  );

  // SLICES AND THEIR CLAMPS
  logic [SLICES-1:0]                rsp_valid;
  logic [SLICES-1:0][RSP_BITS-1:0]  rsp_payload;
  logic [SLICES-1:0]                rsp_credit;
  logic [SLICES-1:0]                mreq_valid;
  logic [SLICES-1:0][MREQ_BITS-1:0] mreq_payload;
  logic [SLICES-1:0]                mreq_credit;
  logic [SLICES-1:0]                init_done_seen;
  logic [SLICES-1:0]                idle_seen;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int BUS_STAGE = ((s % 4) < 2) ? 1 : 0;   // memory-response stage of the slice's column

    logic [OUT_BITS-1:0]       slice_out;
    logic [OUT_BITS-1:0]       clamped;
    logic                      out_req_credit;
    logic                      out_rsp_valid;
    logic [ID_BITS-1:0]        out_rsp_id;
    logic [DATA_BITS-1:0]      out_rsp_rdata;
    logic                      out_rsp_write;
    logic                      out_rsp_err;
    logic                      out_mreq_valid;
    logic                      out_mreq_write;
    logic [SLINE_BITS-1:0]     out_mreq_line;
    logic [ENTRY_BITS-1:0]     out_mreq_entry;
    logic [1:0]                out_mreq_beat;
    logic [DATA_BITS-1:0]      out_mreq_wdata;
    logic                      out_flush_done;
    logic [4:0]                out_flush_region;
    logic                      out_init_done;
    logic                      out_idle;
    logic [SLICE_CHAINS-1:0]   out_scan;
    logic                      clamped_flush_done;
    logic [4:0]                clamped_flush_region;
    logic                      clamped_init_done;
    logic                      clamped_idle;
    logic [SLICE_CHAINS-1:0]   clamped_scan;

    rmc_slice u_slice (
      .clk            (clk),
      .rst_n          (slice_rst_n[s]),
      .req_valid      (spine_valid[s]),
      .req_credit     (out_req_credit),
      .req_write      (spine_write),
      .req_flush      (spine_flush),
      .req_line       (spine_line),
      .req_sector     (spine_sector),
      .req_epoch      (spine_epoch),
      .req_be         (spine_be),
      .req_wdata      (spine_wdata),
      .req_id         (spine_id),
      .rsp_valid      (out_rsp_valid),
      .rsp_credit     (rsp_credit[s]),
      .rsp_id         (out_rsp_id),
      .rsp_rdata      (out_rsp_rdata),
      .rsp_write      (out_rsp_write),
      .rsp_err        (out_rsp_err),
      .mreq_valid     (out_mreq_valid),
      .mreq_credit    (mreq_credit[s]),
      .mreq_write     (out_mreq_write),
      .mreq_line      (out_mreq_line),
      .mreq_entry     (out_mreq_entry),
      .mreq_beat      (out_mreq_beat),
      .mreq_wdata     (out_mreq_wdata),
      .mrsp_valid     (mrsp_valid[s]),
      .mrsp_entry     (mrsp_entry[BUS_STAGE]),
      .mrsp_beat      (mrsp_beat[BUS_STAGE]),
      .mrsp_write_ack (mrsp_write_ack[BUS_STAGE]),
      .mrsp_err       (mrsp_err[BUS_STAGE]),
      .mrsp_rdata     (mrsp_rdata[BUS_STAGE]),
      .flush_done     (out_flush_done),
      .flush_region   (out_flush_region),
      .init_done      (out_init_done),
      .idle           (out_idle),
      .scan_en        (scan_en),
      .scan_in        (scan_in[s*SLICE_CHAINS +: SLICE_CHAINS]),
      .scan_out       (out_scan)
    );

    assign slice_out = {out_req_credit,
                        out_rsp_valid, out_rsp_id, out_rsp_rdata, out_rsp_write, out_rsp_err,
                        out_mreq_valid, out_mreq_write, out_mreq_line, out_mreq_entry, out_mreq_beat, out_mreq_wdata,
                        out_flush_done, out_flush_region, out_init_done, out_idle,
                        out_scan};

    rmc_clamp #(
      .WIDTH (OUT_BITS)
    ) u_clamp (
      .open       (clamp_enable),
      .from_slice (slice_out),
      .to_top     (clamped)
    );

    assign {credit_return[s],
            rsp_valid[s], rsp_payload[s],
            mreq_valid[s], mreq_payload[s],
            clamped_flush_done, clamped_flush_region, clamped_init_done, clamped_idle,
            clamped_scan} = clamped;

    // Outside test mode the scan outputs are 0, so that chain tails without a reset never show
    // an unknown at the ports after reset.
    assign scan_out[s*SLICE_CHAINS +: SLICE_CHAINS] = clamped_scan & {SLICE_CHAINS{test_mode}};

    // Walk and state reports
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        flush_done_seen[s]   <= 1'b0;
        flush_region_seen[s] <= '0;
        init_done_seen[s]    <= 1'b0;
        idle_seen[s]         <= 1'b0;
      end else begin
        flush_done_seen[s]   <= clamped_flush_done;
        flush_region_seen[s] <= clamped_flush_region;
        init_done_seen[s]    <= clamped_init_done;
        idle_seen[s]         <= clamped_idle;
      end
    end
  end

  assign init_done_all = &init_done_seen;
  assign idle_all      = &idle_seen;

  // The top's own chains are stitched after synthesis, each tail behind an AND with test_mode
  // like the slices' chains above.
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // RETURN PATH
  // Column c holds slice c on the north row and slice c + 4 on the south row.
  logic [3:0]               return_valid;
  logic [3:0][RSP_BITS-1:0] return_payload;
  logic [3:0]               return_south;
  logic [3:0]               return_grant;

  // The east column lies beyond the keep-out, more than half the die from the west end, so its
  // stage holds a second word and can be placed halfway.
  for (genvar c = 0; c < 4; c++) begin : g_return
    logic [1:0] credit;

    rmc_return_column #(
      .WIDTH (RSP_BITS),
      .SKID  (c == 3)
    ) u_column (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .path_run       (path_run),
      .scan_en        (scan_en),
      .slice_valid    ({rsp_valid[c+4], rsp_valid[c]}),
      .north_payload  (rsp_payload[c]),
      .south_payload  (rsp_payload[c+4]),
      .rsp_credit     (credit),
      .column_valid   (return_valid[c]),
      .column_payload (return_payload[c]),
      .column_south   (return_south[c]),
      .column_grant   (return_grant[c])
    );

    assign rsp_credit[c]   = credit[0];
    assign rsp_credit[c+4] = credit[1];
  end

  rmc_return_arbiter #(
    .WIDTH (RSP_BITS)
  ) u_return_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .column_valid   (return_valid),
    .column_payload (return_payload),
    .column_south   (return_south),
    .column_grant   (return_grant),
    .error_valid    (error_valid),
    .error_id       (error_id),
    .error_write    (error_write),
    .error_taken    (error_taken),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_id    (host_rsp_id),
    .host_rsp_rdata (host_rsp_rdata),
    .host_rsp_write (host_rsp_write),
    .host_rsp_err   (host_rsp_err),
    .delivered      (delivered),
    .deliver_valid  (deliver_valid),
    .deliver_slice  (deliver_slice)
  );

  // MEMORY EGRESS
  logic [3:0]                egress_valid;
  logic [3:0][MREQ_BITS-1:0] egress_payload;
  logic [3:0]                egress_south;
  logic [3:0]                egress_grant;
  logic [3:0]                egress_column_idle;
  logic                      egress_merge_idle;

  for (genvar c = 0; c < 4; c++) begin : g_egress
    logic [1:0] credit;

    rmc_egress_column #(
      .WIDTH (MREQ_BITS)
    ) u_column (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .path_run       (path_run),
      .scan_en        (scan_en),
      .slice_valid    ({mreq_valid[c+4], mreq_valid[c]}),
      .north_payload  (mreq_payload[c]),
      .south_payload  (mreq_payload[c+4]),
      .mreq_credit    (credit),
      .column_valid   (egress_valid[c]),
      .column_payload (egress_payload[c]),
      .column_south   (egress_south[c]),
      .column_grant   (egress_grant[c]),
      .column_idle    (egress_column_idle[c])
    );

    assign mreq_credit[c]   = credit[0];
    assign mreq_credit[c+4] = credit[1];
  end

  rmc_egress_arbiter #(
    .WIDTH (MREQ_BITS)
  ) u_egress_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .column_valid   (egress_valid),
    .column_payload (egress_payload),
    .column_south   (egress_south),
    .column_grant   (egress_grant),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_write  (mem_req_write),
    .mem_req_addr   (mem_req_addr),
    .mem_req_id     (mem_req_id),
    .mem_req_beat   (mem_req_beat),
    .mem_req_wdata  (mem_req_wdata),
    .sent_valid     (sent_valid),
    .sent_slice     (sent_slice),
    .sent_entry     (sent_entry),
    .sent_fill      (sent_fill),
    .idle           (egress_merge_idle)
  );

  // The idle flags of the east columns cross the spine to the sequencer, so they are registered.
  // The sequencer waits on them only while no slice can push, or together with every slice's idle.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      egress_idle <= 1'b0;
    else
      egress_idle <= (&egress_column_idle) && egress_merge_idle;
  end

  // REGISTERS AND AHB SLAVE
  logic        bridge_req;
  logic [9:0]  bridge_word;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic        bridge_error;
  logic [31:0] bridge_rdata;
  logic        bridge_link;
  logic        bridge_link_ack;

  rmc_ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .bridge_req      (bridge_req),
    .bridge_word     (bridge_word),
    .bridge_write    (bridge_write),
    .bridge_wdata    (bridge_wdata),
    .bridge_ack      (bridge_ack),
    .bridge_error    (bridge_error),
    .bridge_rdata    (bridge_rdata),
    .bridge_link     (bridge_link),
    .bridge_link_ack (bridge_link_ack)
  );

  rmc_registers u_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bridge_req       (bridge_req),
    .bridge_word      (bridge_word),
    .bridge_write     (bridge_write),
    .bridge_wdata     (bridge_wdata),
    .bridge_ack       (bridge_ack),
    .bridge_error     (bridge_error),
    .bridge_rdata     (bridge_rdata),
    .bridge_link      (bridge_link),
    .bridge_link_ack  (bridge_link_ack),
    .power_on         (power_on),
    .power_off        (power_off),
    .power_state      (power_state),
    .port_open        (port_open),
    .pwr_sw_en        (switch_enable),
    .pwr_sw_good_seen (good_seen),
    .power_lost       (power_lost),
    .lost_valid       (lost_valid),
    .lost_count       (lost_count),
    .fill_error       (fill_error),
    .writeback_error  (writeback_error),
    .lease_write      (lease_write),
    .lease_region     (lease_region),
    .lease_field      (lease_field),
    .lease_wdata      (lease_wdata),
    .lease_rdata      (lease_rdata),
    .lease_busy       (lease_busy),
    .grant_refused    (grant_refused),
    .timer            (timer)
  );

endmodule
