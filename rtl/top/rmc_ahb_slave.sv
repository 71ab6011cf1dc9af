// AHB-Lite slave on hclk: the ID register, error responses, and the hclk side of the register handshake.
module rmc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // HANDSHAKE TO THE CORE REGISTERS
  output logic        bridge_req,
  output logic [9:0]  bridge_word,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,          // clk domain
  input  logic        bridge_error,        // clk domain, held while bridge_ack is 1
  input  logic [31:0] bridge_rdata,        // clk domain, held while bridge_ack is 1
  output logic        bridge_link,
  input  logic        bridge_link_ack      // clk domain
);

  localparam logic [31:0] ID_VALUE = 32'h524D_4301;

  typedef enum logic [2:0] {
    NO_PHASE,
    ID_READ,
    IGNORED,
    CORE_START,
    CORE_WAIT,
    CORE_DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } phase_t;

  // SYNCHRONIZERS
  // Both stay out of hresetn, so that the acknowledge and the link echo are seen as they are.
  logic ack_seen;
  logic link_seen;

  rmc_sync u_ack_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (bridge_ack),
    .sync_out (ack_seen)
  );

  rmc_sync u_link_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (bridge_link_ack),
    .sync_out (link_seen)
  );

  // LINK
  // hresetn drops a raised request without waiting for its acknowledge, and drops bridge_link with
  // it. The link rises again only after its echo has read 0 for 31 cycles, which lets anything that
  // the register block sent before it saw the link fall arrive here first (for clk down to 52 MHz at
  // 400 MHz of hclk). The block echoes the link only after two idle cycles with the request and the
  // acknowledge low, so no request is raised while an acknowledge of the dropped one is on its way.
  logic [4:0] settle_count;
  logic       linked;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= '0;
      bridge_link  <= 1'b0;
      linked       <= 1'b0;
    end else begin
      if (link_seen)
        settle_count <= '0;
      else if (settle_count != '1)
        settle_count <= settle_count + 1'b1;
      bridge_link <= bridge_link || (settle_count == '1);
      linked      <= linked || (bridge_link && link_seen);
    end
  end

  // ADDRESS PHASE DECODE
  logic       address_phase;
  logic [9:0] address_word;
  logic       address_mapped;
  logic       address_bad;

  assign address_phase  = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign address_word   = ahb_haddr[11:2];
  assign address_mapped = (address_word[9:3] == 7'd0) || (address_word[9:6] == 4'b0001);
  assign address_bad    = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0) || !address_mapped;

  // DATA PHASE
  // A core access waits until the handshake before it has ended on both sides and the link is up,
  // and then waits for its acknowledge, which the core sends in reset too.
  phase_t      phase;
  phase_t      next_phase;
  logic        phase_done;
  logic        raise;
  logic [9:0]  word;
  logic        write;
  logic [31:0] read_data;

  assign phase_done = (phase == NO_PHASE) || (phase == ID_READ) || (phase == IGNORED)
                      || (phase == CORE_DONE) || (phase == ERROR_SECOND);
  assign raise      = (phase == CORE_START) && linked && !bridge_req && !ack_seen;

  always_comb begin
    if (!address_phase)
      next_phase = NO_PHASE;
    else if (address_bad)
      next_phase = ERROR_FIRST;
    else if (address_word == 10'd0)
      next_phase = ahb_hwrite ? IGNORED : ID_READ;
    else
      next_phase = CORE_START;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase      <= NO_PHASE;
      bridge_req <= 1'b0;
    end else begin
      case (phase)
        CORE_START: begin
          if (raise) begin
            bridge_req <= 1'b1;
            phase      <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (ack_seen) begin
            bridge_req <= 1'b0;
            phase      <= bridge_error ? ERROR_FIRST : CORE_DONE;
          end
        end

        ERROR_FIRST: begin
          phase <= ERROR_SECOND;
        end

        default: begin
          if (phase_done && ahb_hready)
            phase <= next_phase;
          else if (phase_done)
            phase <= NO_PHASE;
        end
      endcase
    end
  end

  // ACCESS FIELDS
  always_ff @(posedge hclk) begin
    if (phase_done && address_phase) begin
      word  <= address_word;
      write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (raise) begin
      bridge_word  <= word;
      bridge_write <= write;
      bridge_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if ((phase == CORE_WAIT) && ack_seen)
      read_data <= bridge_rdata;
  end

  // RESPONSE
  assign ahb_hreadyout = phase_done;
  assign ahb_hresp     = (phase == ERROR_FIRST) || (phase == ERROR_SECOND);

  always_comb begin
    case (phase)
      ID_READ:   ahb_hrdata = ID_VALUE;
      CORE_DONE: ahb_hrdata = write ? 32'd0 : read_data;
      default:   ahb_hrdata = 32'd0;
    endcase
  end

endmodule
