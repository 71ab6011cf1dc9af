// Gate-level slice on the switched rail: unknown outputs and a stopped clock while VDD_SW is out of range.
module rmc_slice (
  input          clk,
  input          rst_n,
  input          req_valid,
  output         req_credit,
  input          req_write,
  input          req_flush,
  input  [26:0]  req_line,
  input  [1:0]   req_sector,
  input  [1:0]   req_epoch,
  input  [15:0]  req_be,
  input  [127:0] req_wdata,
  input  [7:0]   req_id,
  output         rsp_valid,
  input          rsp_credit,
  output [7:0]   rsp_id,
  output [127:0] rsp_rdata,
  output         rsp_write,
  output         rsp_err,
  output         mreq_valid,
  input          mreq_credit,
  output         mreq_write,
  output [26:0]  mreq_line,
  output [4:0]   mreq_entry,
  output [1:0]   mreq_beat,
  output [127:0] mreq_wdata,
  input          mrsp_valid,
  input  [4:0]   mrsp_entry,
  input  [1:0]   mrsp_beat,
  input          mrsp_write_ack,
  input          mrsp_err,
  input  [127:0] mrsp_rdata,
  output         flush_done,
  output [4:0]   flush_region,
  output         init_done,
  output         idle,
  input          scan_en,
  input  [3:0]   scan_in,
  output [3:0]   scan_out
);

  wire powered = gates_power_tb.rail_on;

  // Every flop and SRAM of the slice loses its state when the rail collapses, through its
  // switched-rail model, so the clock only has to stop.
  wire core_clk = clk & powered;

  wire         core_req_credit;
  wire         core_rsp_valid;
  wire [7:0]   core_rsp_id;
  wire [127:0] core_rsp_rdata;
  wire         core_rsp_write;
  wire         core_rsp_err;
  wire         core_mreq_valid;
  wire         core_mreq_write;
  wire [26:0]  core_mreq_line;
  wire [4:0]   core_mreq_entry;
  wire [1:0]   core_mreq_beat;
  wire [127:0] core_mreq_wdata;
  wire         core_flush_done;
  wire [4:0]   core_flush_region;
  wire         core_init_done;
  wire         core_idle;
  wire [3:0]   core_scan_out;

  rmc_slice_core u_core (
    .gates_state_loss (gates_power_tb.state_loss),
    .clk            (core_clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_credit     (core_req_credit),
    .req_write      (req_write),
    .req_flush      (req_flush),
    .req_line       (req_line),
    .req_sector     (req_sector),
    .req_epoch      (req_epoch),
    .req_be         (req_be),
    .req_wdata      (req_wdata),
    .req_id         (req_id),
    .rsp_valid      (core_rsp_valid),
    .rsp_credit     (rsp_credit),
    .rsp_id         (core_rsp_id),
    .rsp_rdata      (core_rsp_rdata),
    .rsp_write      (core_rsp_write),
    .rsp_err        (core_rsp_err),
    .mreq_valid     (core_mreq_valid),
    .mreq_credit    (mreq_credit),
    .mreq_write     (core_mreq_write),
    .mreq_line      (core_mreq_line),
    .mreq_entry     (core_mreq_entry),
    .mreq_beat      (core_mreq_beat),
    .mreq_wdata     (core_mreq_wdata),
    .mrsp_valid     (mrsp_valid),
    .mrsp_entry     (mrsp_entry),
    .mrsp_beat      (mrsp_beat),
    .mrsp_write_ack (mrsp_write_ack),
    .mrsp_err       (mrsp_err),
    .mrsp_rdata     (mrsp_rdata),
    .flush_done     (core_flush_done),
    .flush_region   (core_flush_region),
    .init_done      (core_init_done),
    .idle           (core_idle),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (core_scan_out)
  );

  // OUTPUTS
  assign req_credit   = powered ? core_req_credit   : 1'bx;
  assign rsp_valid    = powered ? core_rsp_valid    : 1'bx;
  assign rsp_id       = powered ? core_rsp_id       : {8{1'bx}};
  assign rsp_rdata    = powered ? core_rsp_rdata    : {128{1'bx}};
  assign rsp_write    = powered ? core_rsp_write    : 1'bx;
  assign rsp_err      = powered ? core_rsp_err      : 1'bx;
  assign mreq_valid   = powered ? core_mreq_valid   : 1'bx;
  assign mreq_write   = powered ? core_mreq_write   : 1'bx;
  assign mreq_line    = powered ? core_mreq_line    : {27{1'bx}};
  assign mreq_entry   = powered ? core_mreq_entry   : {5{1'bx}};
  assign mreq_beat    = powered ? core_mreq_beat    : {2{1'bx}};
  assign mreq_wdata   = powered ? core_mreq_wdata   : {128{1'bx}};
  assign flush_done   = powered ? core_flush_done   : 1'bx;
  assign flush_region = powered ? core_flush_region : {5{1'bx}};
  assign init_done    = powered ? core_init_done    : 1'bx;
  assign idle         = powered ? core_idle         : 1'bx;
  assign scan_out     = powered ? core_scan_out     : {4{1'bx}};

endmodule
