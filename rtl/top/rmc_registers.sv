// Register block in the core clock domain, reached from the AHB slave through a four-phase handshake.
module rmc_registers
  import rmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // HANDSHAKE FROM THE AHB SLAVE
  input  logic                   bridge_req,        // hclk domain
  input  logic [9:0]             bridge_word,       // byte address [11:2], held while bridge_req is 1
  input  logic                   bridge_write,
  input  logic [31:0]            bridge_wdata,
  output logic                   bridge_ack,
  output logic                   bridge_error,
  output logic [31:0]            bridge_rdata,
  input  logic                   bridge_link,       // hclk domain
  output logic                   bridge_link_ack,

  // POWER SEQUENCER
  output logic                   power_on,
  output logic                   power_off,
  input  logic [2:0]             power_state,
  input  logic                   port_open,
  input  logic                   pwr_sw_en,
  input  logic                   pwr_sw_good_seen,
  input  logic                   power_lost,
  input  logic                   lost_valid,
  input  logic [9:0]             lost_count,

  // MEMORY ERRORS
  input  logic                   fill_error,
  input  logic                   writeback_error,

  // LEASE UNIT
  output logic                   lease_write,
  output logic [REGION_BITS-1:0] lease_region,
  output logic [1:0]             lease_field,
  output logic [31:0]            lease_wdata,
  input  logic [31:0]            lease_rdata,
  input  logic                   lease_busy,
  input  logic                   grant_refused,
  input  logic [31:0]            timer
);

  localparam logic [9:0] POWER_CMD      = 10'h001;
  localparam logic [9:0] STATUS         = 10'h002;
  localparam logic [9:0] EVENTS         = 10'h003;
  localparam logic [9:0] LOST_COUNT     = 10'h004;
  localparam logic [9:0] FILL_ERR_COUNT = 10'h005;
  localparam logic [9:0] WB_ERR_COUNT   = 10'h006;
  localparam logic [9:0] TIMER          = 10'h007;

  // SYNCHRONIZERS
  // Not reset, so that a request is answered and the link echoed while the core is in reset.
  logic request_seen;
  logic link_seen;

  rmc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (bridge_req),
    .sync_out (request_seen)
  );

  rmc_sync u_link_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (bridge_link),
    .sync_out (link_seen)
  );

  // HANDSHAKE
  // The word address is loaded a cycle ahead of the access (DECODE), so that the lease unit can take
  // the selected region's operands through registers and decide the access from them.
  // In reset the acknowledge still follows the request: a request not yet answered gets an error
  // and no access, and an answer already raised keeps its error flag and read data, which the AHB
  // slave may be about to read, until the request falls.
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    ACCESS,
    LEASE_WAIT
  } phase_t;

  phase_t      phase;
  logic [9:0]  word;
  logic        write;
  logic [31:0] wdata;
  logic [31:0] read_value;
  logic        region_word;

  assign region_word = (word[9:6] == 4'b0001);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= IDLE;
      bridge_ack <= request_seen;
      if (!bridge_ack) begin
        bridge_error <= 1'b1;
        bridge_rdata <= '0;
      end
    end else begin
      case (phase)
        IDLE: begin
          if (!request_seen)
            bridge_ack <= 1'b0;
          else if (!bridge_ack)
            phase <= DECODE;
        end

        DECODE: begin
          phase <= ACCESS;
        end

        ACCESS: begin
          bridge_error <= 1'b0;
          bridge_rdata <= write ? '0 : read_value;
          if (write && region_word && (word[1:0] == 2'd3)) begin
            phase <= LEASE_WAIT;
          end else begin
            bridge_ack <= 1'b1;
            phase      <= IDLE;
          end
        end

        LEASE_WAIT: begin
          if (!lease_busy) begin
            bridge_ack <= 1'b1;
            phase      <= IDLE;
          end
        end
      endcase
    end
  end

  // LINK ECHO
  // The echo rises only after two idle cycles with the link up and the request and acknowledge low,
  // so that the AHB slave sees every acknowledge of a request dropped by hresetn before it raises
  // another. It follows the link alone and ignores rst_n.
  logic [1:0] quiet_history;

  always_ff @(posedge clk) begin
    quiet_history   <= {quiet_history[0], link_seen && (phase == IDLE) && !request_seen && !bridge_ack};
    bridge_link_ack <= link_seen && (bridge_link_ack || (&quiet_history));
  end

  always_ff @(posedge clk) begin
    if ((phase == IDLE) && request_seen) begin
      word  <= bridge_word;
      write <= bridge_write;
      wdata <= bridge_wdata;
    end
  end

  // WRITE STROBES
  logic write_strobe;

  assign write_strobe = (phase == ACCESS) && write;
  assign power_on     = write_strobe && (word == POWER_CMD) && (wdata == 32'd1);
  assign power_off    = write_strobe && (word == POWER_CMD) && (wdata == 32'd2);
  assign lease_write  = write_strobe && region_word;
  assign lease_region = word[5:2];
  assign lease_field  = word[1:0];
  assign lease_wdata  = wdata;

  // EVENTS AND COUNTERS
  // A clear acts in the cycle of an event, and that event counts after it.
  logic [3:0]  events;
  logic [15:0] lost_total;
  logic [15:0] fill_errors;
  logic [15:0] writeback_errors;
  logic [16:0] lost_sum;
  logic        lost_clear;
  logic        fill_clear;
  logic        writeback_clear;

  assign lost_sum        = {1'b0, lost_total} + 17'(lost_count);
  assign lost_clear      = write_strobe && (word == LOST_COUNT);
  assign fill_clear      = write_strobe && (word == FILL_ERR_COUNT);
  assign writeback_clear = write_strobe && (word == WB_ERR_COUNT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events           <= '0;
      lost_total       <= '0;
      fill_errors      <= '0;
      writeback_errors <= '0;
    end else begin
      events <= (events & ~((write_strobe && (word == EVENTS)) ? wdata[3:0] : 4'd0))
                | {grant_refused, writeback_error, fill_error, power_lost};

      if (lost_valid && lost_clear)
        lost_total <= 16'(lost_count);
      else if (lost_valid)
        lost_total <= lost_sum[16] ? '1 : lost_sum[15:0];
      else if (lost_clear)
        lost_total <= '0;

      if (fill_error && fill_clear)
        fill_errors <= 16'd1;
      else if (fill_error)
        fill_errors <= (fill_errors == '1) ? fill_errors : fill_errors + 1'b1;
      else if (fill_clear)
        fill_errors <= '0;

      if (writeback_error && writeback_clear)
        writeback_errors <= 16'd1;
      else if (writeback_error)
        writeback_errors <= (writeback_errors == '1) ? writeback_errors : writeback_errors + 1'b1;
      else if (writeback_clear)
        writeback_errors <= '0;
    end
  end

  // READ
  always_comb begin
    if (region_word) begin
      read_value = lease_rdata;
    end else begin
      case (word)
        STATUS:         read_value = {26'd0, pwr_sw_good_seen, pwr_sw_en, port_open, power_state};
        EVENTS:         read_value = {28'd0, events};
        LOST_COUNT:     read_value = {16'd0, lost_total};
        FILL_ERR_COUNT: read_value = {16'd0, fill_errors};
        WB_ERR_COUNT:   read_value = {16'd0, writeback_errors};
        TIMER:          read_value = timer;
        default:        read_value = '0;
      endcase
    end
  end

endmodule
