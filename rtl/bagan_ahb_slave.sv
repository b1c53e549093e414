// AHB-Lite slave
module bagan_ahb_slave (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_reset_n,
  input  logic        fab_clear,
  input  logic        fab_settled,
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        register_write,
  output logic [2:0]  register_index,
  output logic [31:0] register_wdata,
  input  logic [31:0] register_rdata,
  output logic        bank_start,
  output logic        bank_write,
  output logic [1:0]  bank_select,
  output logic [5:0]  bank_word,
  output logic [2:0]  bank_slice,
  output logic [31:0] bank_wdata,
  input  logic        bank_idle,
  input  logic        bank_done,
  input  logic [31:0] bank_rdata
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WRITE,
    PHASE_READ,
    PHASE_ERROR,
    PHASE_BANK_WAIT,
    PHASE_BANK_BUSY
  } phase_t;

  phase_t      phase;
  logic        accept;
  logic        start;
  logic        deferred;
  logic        decode_write;
  logic [2:0]  decode_size;
  logic [13:0] decode_address;
  logic        aligned;
  logic        coefficient;
  logic        register_hit;
  logic        refused;
  logic        waits;
  logic        address_write;
  logic [2:0]  address_size;
  logic [13:0] address;

  // SEQ and NONSEQ are served alike.
  logic unused_htrans;
  assign unused_htrans = htrans[0];

  // Capture every address phase, also while the slave is in reset
  assign accept = hsel && hready && htrans[1];

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      address_write <= 1'b0;
      address_size <= 3'd0;
      address <= 14'd0;
    end else if (hreadyout && accept) begin
      address_write <= hwrite;
      address_size <= hsize;
      address <= haddr;
    end
  end

  // An address phase taken while the logic behind the port is still in
  // reset waits in the capture registers, with hreadyout low, and starts
  // on the first edge at which that logic is out of reset.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      deferred <= 1'b0;
    end else if (hreadyout && accept && !fab_reset_n) begin
      deferred <= 1'b1;
    end else if (fab_reset_n) begin
      deferred <= 1'b0;
    end
  end

  assign start = fab_reset_n && (deferred || (hreadyout && accept));

  // Decode the live or the deferred address phase
  assign decode_write = deferred ? address_write : hwrite;
  assign decode_size = deferred ? address_size : hsize;
  assign decode_address = deferred ? address : haddr;
  assign aligned = (decode_size == 3'b010) && (decode_address[1:0] == 2'b00);
  assign coefficient = decode_address[13];
  assign register_hit = !decode_address[13] && (decode_address[12:5] == '0) && (decode_address[4:2] <= 3'd5);
  assign refused = !aligned || !(coefficient || register_hit) || (coefficient && fab_clear);
  assign waits = coefficient || !decode_write;

  // The port flops take the pin directly. hreadyout is high through the
  // reset, as AHB-Lite asks of every slave, and low only in a data phase.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (start) begin
      hreadyout <= !(refused || waits);
      hresp <= refused;
    end else if (hreadyout) begin

      // Defer an address phase that finds the slave in reset
      hreadyout <= !accept;
      hresp <= 1'b0;
    end else if (!deferred) begin
      case (phase)
        PHASE_ERROR,
        PHASE_READ: begin
          hreadyout <= 1'b1;
        end
        PHASE_BANK_WAIT,
        PHASE_BANK_BUSY: begin
          if (fab_clear) begin
            hresp <= 1'b1;
          end else if (phase == PHASE_BANK_BUSY && bank_done) begin
            hreadyout <= 1'b1;
          end
        end
        default: begin
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Step the data phase
  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      phase <= PHASE_IDLE;
    end else if (start) begin
      if (refused) begin
        phase <= PHASE_ERROR;
      end else if (coefficient) begin
        phase <= PHASE_BANK_WAIT;
      end else if (decode_write) begin
        phase <= PHASE_WRITE;
      end else begin
        phase <= PHASE_READ;
      end
    end else if (hreadyout) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_BANK_WAIT: begin
          if (fab_clear) begin
            phase <= PHASE_ERROR;
          end else if (bank_start) begin
            phase <= PHASE_BANK_BUSY;
          end
        end
        PHASE_BANK_BUSY: begin
          if (fab_clear) begin
            phase <= PHASE_ERROR;
          end else if (bank_done) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Read data
  always_ff @(posedge fab_clk) begin
    if (!hreadyout && phase == PHASE_READ) begin
      hrdata <= register_rdata;
    end else if (!hreadyout && phase == PHASE_BANK_BUSY && bank_done) begin
      hrdata <= bank_rdata;
    end
  end

  // Register writes complete with the data phase
  assign register_write = fab_reset_n && hreadyout && (phase == PHASE_WRITE);
  assign register_index = address[4:2];
  assign register_wdata = hwdata;

  // Start a bank access once the crossing is free and settled
  assign bank_start = fab_reset_n && !hreadyout && (phase == PHASE_BANK_WAIT) && fab_settled && bank_idle;
  assign bank_write = address_write;
  assign bank_select = address[12:11];
  assign bank_word = address[10:5];
  assign bank_slice = address[4:2];
  assign bank_wdata = hwdata;

endmodule
