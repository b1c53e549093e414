// AHB-Lite master and register shadows
module bagan_tb_host
  import bagan_tb_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  output logic        hsel,
  output logic [13:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int TIMEOUT = 4000;
  localparam logic [13:0] ADDRESS_MODE = 14'h0004;
  localparam logic [13:0] ADDRESS_ORIGIN = 14'h0008;
  localparam logic [13:0] ADDRESS_IRQ_ENABLE = 14'h0014;
  localparam logic [31:0] ORIGIN_MASK = 32'h0000_0707;
  localparam logic [31:0] TOP_SLICE_MASK = 32'h03FF_FFFF;

  // request handed to the server process
  bit request = 1'b0;
  bit claimed = 1'b0;
  bit request_write = 1'b0;
  logic [13:0] request_address = '0;
  logic [2:0] request_size = 3'd2;
  logic [1:0] request_kind = NONSEQ;
  logic [31:0] request_data = '0;
  logic [31:0] response_data = '0;
  int response_outcome = OKAY;

  // counters
  int transfers = 0;
  int address_phases = 0;
  int last_wait_states = 0;
  int errors = 0;

  // register shadows, kept from writes answered OKAY
  logic [1:0] mode_shadow = 2'd0;
  logic [31:0] origin_shadow = '0;
  logic [4:0] irq_enable_shadow = '0;

  // a MODE or ORIGIN write since the last reset of either domain
  bit config_since_reset = 1'b0;

  // the last rising edge sampled fab_rst_n low
  bit reset_at_last_edge = 1'b1;

  // coefficient shadows, with a staging word per bank
  logic [31:0] staging_slice [4][8];
  bit staging_known [4][8];
  logic [31:0] bank_slice [4][64][8];
  bit bank_known [4][64];

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      CUT: return "cut by reset";
      default: return "no response";
    endcase
  endfunction

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 8; s++) begin
        staging_known[b][s] = 1'b0;
      end
      for (int w = 0; w < 64; w++) begin
        bank_known[b][w] = 1'b0;
      end
    end
  end

  // The fabric registers return to their reset values
  task automatic forget_registers();
    mode_shadow = 2'd0;
    origin_shadow = '0;
    irq_enable_shadow = '0;
    config_since_reset = 1'b0;
  endtask

  // One transfer, started on the next falling edge. A caller that has just
  // passed a rising edge therefore drives the address in that same cycle.
  task automatic transfer(input bit write, input logic [13:0] address, input logic [2:0] size,
                          input logic [1:0] kind, input logic [31:0] data,
                          output logic [31:0] read_data, output int outcome);
    while (claimed) begin
      @(posedge fab_clk);
    end
    claimed = 1'b1;
    request_write = write;
    request_address = address;
    request_size = size;
    request_kind = kind;
    request_data = data;
    request = 1'b1;
    wait (request == 1'b0);
    read_data = response_data;
    outcome = response_outcome;
    claimed = 1'b0;
  endtask

  // Keep the shadows in step with a write that was answered OKAY
  task automatic shadow_write(input logic [13:0] address, input logic [31:0] data);
    int bank;
    int word;
    int slice;
    bit known;
    if (address[13]) begin
      bank = int'(address[12:11]);
      word = int'(address[10:5]);
      slice = int'(address[4:2]);
      staging_slice[bank][slice] = data;
      staging_known[bank][slice] = 1'b1;
      if (slice == 7) begin
        known = 1'b1;
        for (int s = 0; s < 8; s++) begin
          bank_slice[bank][word][s] = staging_slice[bank][s];
          known &= staging_known[bank][s];
        end
        bank_slice[bank][word][7] &= TOP_SLICE_MASK;
        bank_known[bank][word] = known;
      end
    end else if (address == ADDRESS_MODE) begin
      config_since_reset = 1'b1;
      if (data[1:0] != 2'd3) begin
        mode_shadow = data[1:0];
      end
    end else if (address == ADDRESS_ORIGIN) begin
      config_since_reset = 1'b1;
      origin_shadow = data & ORIGIN_MASK;
    end else if (address == ADDRESS_IRQ_ENABLE) begin
      irq_enable_shadow = data[4:0];
    end
  endtask

  // Drive one request through its address and data phases. The master drives
  // and samples on the falling edge, so what it sees is what the next rising
  // edge samples, whatever order the simulator runs processes in.
  task automatic serve();
    int waited;
    response_data = 'x;
    response_outcome = HUNG;
    @(negedge fab_clk);

    // A master released by fab_rst_n drives its first address after edge FR
    if (fab_rst_n === 1'b1 && reset_at_last_edge) begin
      @(negedge fab_clk);
    end

    // address phase, held until hready
    hsel <= 1'b1;
    haddr <= request_address;
    htrans <= request_kind;
    hwrite <= request_write;
    hsize <= request_size;
    waited = 0;
    forever begin
      if (fab_rst_n !== 1'b1) begin
        response_outcome = CUT;
        break;
      end
      if (hreadyout === 1'b1 || waited > TIMEOUT) begin
        break;
      end
      @(negedge fab_clk);
      waited++;
    end
    if (response_outcome != CUT) begin
      address_phases++;
    end

    // data phase
    if (response_outcome == HUNG && waited <= TIMEOUT) begin
      @(negedge fab_clk);
      hsel <= 1'b0;
      htrans <= IDLE;
      hwrite <= 1'b0;
      if (request_write) begin
        hwdata <= request_data;
      end
      waited = 0;
      forever begin
        if (fab_rst_n !== 1'b1) begin
          response_outcome = CUT;
          break;
        end
        if (hreadyout === 1'b1) begin
          response_outcome = (hresp === 1'b1) ? ERROR : OKAY;
          response_data = hrdata;
          break;
        end
        if (waited > TIMEOUT) begin
          break;
        end
        @(negedge fab_clk);
        waited++;
      end
      last_wait_states = waited;
    end
    hsel <= 1'b0;
    htrans <= IDLE;
    hwrite <= 1'b0;
    if (response_outcome == HUNG) begin
      errors++;
      $display("[%0t] ERROR host: no response to the transfer at %h (write %b) after %0d cycles", $realtime,
               request_address, request_write, TIMEOUT);
    end
    if (response_outcome == OKAY && request_write && request_kind == NONSEQ && request_size == 3'd2) begin
      shadow_write(request_address, request_data);
    end

    // the transfer ends on the next rising edge
    @(posedge fab_clk);
    transfers++;
  endtask

  always @(posedge fab_clk) begin
    reset_at_last_edge <= fab_rst_n !== 1'b1;
  end

  // Run every transfer here, so its code exists once
  initial begin
    forever begin
      wait (request == 1'b1);
      serve();
      request = 1'b0;
    end
  end

endmodule
