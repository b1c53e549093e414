// Shared AHB-Lite bus with a second slave
module bagan_tb_bus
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
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int MAX_TRANSFERS = 512;
  localparam int TIMEOUT = 4000;
  localparam int REPORT_LIMIT = 12;

  // transfer list, filled by the test before each sequence
  int count = 0;
  int target [MAX_TRANSFERS];
  bit write [MAX_TRANSFERS];
  logic [13:0] address [MAX_TRANSFERS];
  logic [2:0] size [MAX_TRANSFERS];
  logic [1:0] kind [MAX_TRANSFERS];
  logic [31:0] data [MAX_TRANSFERS];
  int other_waits [MAX_TRANSFERS];

  // results
  int outcome [MAX_TRANSFERS];
  logic [31:0] read_data [MAX_TRANSFERS];
  int wait_states [MAX_TRANSFERS];
  longint taken_cycle [MAX_TRANSFERS];

  // control and counters
  bit enabled = 1'b0;
  bit start = 1'b0;
  bit done = 1'b0;
  int transfers = 0;
  int errors = 0;
  longint cycle = 0;

  // master state
  int address_index = -1;
  int data_index = -1;
  int next_index = 0;
  int stuck_cycles = 0;

  // interconnect select and the second slave's data phase
  bit data_block = 1'b0;
  bit other_active = 1'b0;
  int other_left = 0;

  // what the coming rising edge samples
  bit edge_hready = 1'b1;
  logic edge_hreadyout = 1'b1;
  logic edge_hresp = 1'b0;
  logic [31:0] edge_hrdata = '0;
  logic edge_reset_n = 1'b0;
  bit edge_block_data = 1'b0;
  int released_edges = 0;

  int unsigned random_state = 32'h5A17_C3E1;

  // The second slave answers OKAY after its wait states, and no slave is
  // selected in an idle data phase, which then ends at once.
  assign hready = data_block ? hreadyout : (!other_active || other_left == 0);

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic bit bus_ready();
    return data_block ? hreadyout === 1'b1 : (!other_active || other_left == 0);
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("[%0t] ERROR bus: %s", $realtime, message);
    end
  endtask

  // Start the listed transfers, the first on the next falling edge
  task automatic run();
    for (int i = 0; i < count; i++) begin
      outcome[i] = HUNG;
      read_data[i] = 'x;
      wait_states[i] = 0;
      taken_cycle[i] = -1;
    end
    next_index = 0;
    stuck_cycles = 0;
    done = 1'b0;
    start = 1'b1;
    wait (done == 1'b1);
  endtask

  // End every transfer still open with the given outcome
  task automatic abandon(input int result);
    if (data_index >= 0) begin
      outcome[data_index] = result;
    end
    if (address_index >= 0) begin
      outcome[address_index] = result;
    end
    for (int i = next_index; i < count; i++) begin
      outcome[i] = result;
    end
    data_index = -1;
    address_index = -1;
    next_index = count;
  endtask

  // Check the slave's outputs at one edge. Outside its own data phases the
  // block must be ready and quiet from the second edge after the reset. In
  // reset and the first cycle after, either level of hreadyout is taken.
  task automatic check_edge();
    if (!enabled || released_edges < 2 || edge_block_data) begin
      return;
    end
    if (edge_hreadyout !== 1'b1) begin
      fail($sformatf("hreadyout is %b outside the block's data phase", edge_hreadyout));
    end
    if (edge_hresp !== 1'b0) begin
      fail($sformatf("hresp is %b outside the block's data phase", edge_hresp));
    end
  endtask

  // Finish the data phase that the last edge completed
  task automatic complete_data_phase();
    int i;
    i = data_index;
    if (target[i] == TARGET_BLOCK) begin
      if ($isunknown(edge_hresp)) begin
        fail($sformatf("hresp is unknown at the end of transfer %0d", i));
      end
      outcome[i] = (edge_hresp === 1'b1) ? ERROR : OKAY;
      read_data[i] = edge_hrdata;
      if (!write[i] && kind[i][1] && outcome[i] == OKAY && $isunknown(edge_hrdata)) begin
        fail($sformatf("hrdata is unknown at the end of the read of %h", address[i]));
      end
    end else begin
      outcome[i] = OKAY;
    end
    transfers++;
  endtask

  // Step the bus on each falling edge
  always @(negedge fab_clk) begin
    cycle++;

    // take the rising edge that has just passed
    if (edge_reset_n !== 1'b1) begin
      released_edges = 0;
      data_block = 1'b0;
      other_active = 1'b0;
      other_left = 0;
      if (start && (data_index >= 0 || address_index >= 0)) begin
        abandon(CUT);
      end
    end else begin
      check_edge();
      released_edges++;
      if (edge_hready) begin
        if (data_index >= 0) begin
          complete_data_phase();
        end
        data_index = address_index;
        address_index = -1;
        stuck_cycles = 0;
        data_block = data_index >= 0 && target[data_index] == TARGET_BLOCK;
        other_active = data_index >= 0 && target[data_index] == TARGET_OTHER && kind[data_index][1];
        other_left = other_active ? other_waits[data_index] : 0;
        if (data_index >= 0) begin
          taken_cycle[data_index] = cycle;
        end
      end else begin
        if (data_index >= 0) begin
          wait_states[data_index]++;
        end
        if (other_active && other_left > 0) begin
          other_left--;
        end
        stuck_cycles++;
        if (stuck_cycles > TIMEOUT) begin
          fail($sformatf("hready stayed low for %0d cycles", TIMEOUT));
          abandon(HUNG);
          data_block = 1'b0;
          other_active = 1'b0;
        end
      end
    end

    // A master in reset drives IDLE up to the edge that releases it
    if (start && edge_reset_n === 1'b1 && fab_rst_n === 1'b1 && address_index < 0 && next_index < count) begin
      address_index = next_index;
      next_index++;
    end

    // drive the address phase
    if (address_index >= 0) begin
      hsel = target[address_index] == TARGET_BLOCK;
      htrans = (target[address_index] == TARGET_NONE) ? IDLE : kind[address_index];
      haddr = address[address_index];
      hwrite = write[address_index];
      hsize = size[address_index];
    end else begin
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
    end

    // drive write data through the data phase, anything else in other data phases
    if (edge_hready) begin
      if (data_index >= 0 && write[data_index]) begin
        hwdata = data[data_index];
      end else begin
        hwdata = random_next();
      end
    end

    if (start && next_index >= count && address_index < 0 && data_index < 0) begin
      start = 1'b0;
      done = 1'b1;
    end

    // what the next rising edge samples
    edge_hready = bus_ready();
    edge_hreadyout = hreadyout;
    edge_hresp = hresp;
    edge_hrdata = hrdata;
    edge_reset_n = fab_rst_n;
    edge_block_data = data_block;
  end

endmodule
