// Host port and clock crossings
module bagan_host (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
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
  output logic        irq,
  output logic        cfg_valid,
  output logic [1:0]  cfg_mode,
  output logic [2:0]  cfg_origin_x,
  output logic [2:0]  cfg_origin_y,
  input  logic        evt_sof,
  input  logic        evt_err_sof,
  input  logic        evt_err_row,
  input  logic        evt_err_narrow,
  input  logic        evt_err_short,
  output logic        host_req,
  output logic        host_write,
  output logic [1:0]  host_bank,
  output logic [5:0]  host_word,
  output logic [2:0]  host_slice,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata
);

  localparam int EVENTS = 5;

  logic             fab_reset_n;
  logic             fab_clear;
  logic             fab_settled;
  logic             core_down;
  logic             core_clear;
  logic             core_toggle_clear;
  logic             core_events_enabled;
  logic             register_write;
  logic [2:0]       register_index;
  logic [31:0]      register_wdata;
  logic [31:0]      register_rdata;
  logic [1:0]       mode;
  logic [2:0]       origin_x;
  logic [2:0]       origin_y;
  logic             cfg_send;
  logic             cfg_busy;
  logic             cfg_delivered;
  logic             bank_start;
  logic             bank_write;
  logic [1:0]       bank_select;
  logic [5:0]       bank_word;
  logic [2:0]       bank_slice;
  logic [31:0]      bank_wdata;
  logic             bank_idle;
  logic             bank_done;
  logic [EVENTS-1:0] core_events;
  logic [EVENTS-1:0] fab_events;

  // Resets and link state
  bagan_host_reset u_reset (
    .fab_clk             (fab_clk),
    .fab_rst_n           (fab_rst_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .core_reset_n        (core_reset_n),
    .fab_reset_n         (fab_reset_n),
    .fab_clear           (fab_clear),
    .fab_settled         (fab_settled),
    .core_down           (core_down),
    .core_clear          (core_clear),
    .core_toggle_clear   (core_toggle_clear),
    .core_events_enabled (core_events_enabled)
  );

  // Bus slave
  bagan_ahb_slave u_ahb (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .fab_reset_n    (fab_reset_n),
    .fab_clear      (fab_clear),
    .fab_settled    (fab_settled),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .register_write (register_write),
    .register_index (register_index),
    .register_wdata (register_wdata),
    .register_rdata (register_rdata),
    .bank_start     (bank_start),
    .bank_write     (bank_write),
    .bank_select    (bank_select),
    .bank_word      (bank_word),
    .bank_slice     (bank_slice),
    .bank_wdata     (bank_wdata),
    .bank_idle      (bank_idle),
    .bank_done      (bank_done),
    .bank_rdata     (host_rdata)
  );

  // Registers
  bagan_host_registers u_registers (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .fab_reset_n    (fab_reset_n),
    .register_write (register_write),
    .register_index (register_index),
    .register_wdata (register_wdata),
    .register_rdata (register_rdata),
    .event_set      (fab_events),
    .cfg_busy       (cfg_busy),
    .core_ready     (cfg_delivered),
    .mode           (mode),
    .origin_x       (origin_x),
    .origin_y       (origin_y),
    .cfg_send       (cfg_send),
    .irq            (irq)
  );

  // Mode and origin to the core
  bagan_cfg_crossing u_cfg (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .fab_clear     (fab_clear),
    .fab_settled   (fab_settled),
    .fab_send      (cfg_send),
    .fab_mode      (mode),
    .fab_origin_x  (origin_x),
    .fab_origin_y  (origin_y),
    .fab_busy      (cfg_busy),
    .fab_delivered (cfg_delivered),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_down     (core_down),
    .core_clear    (core_clear),
    .cfg_valid     (cfg_valid),
    .cfg_mode      (cfg_mode),
    .cfg_origin_x  (cfg_origin_x),
    .cfg_origin_y  (cfg_origin_y)
  );

  // Bank accesses to the core
  bagan_bank_crossing u_bank_access (
    .scan_en    (scan_en),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .fab_clear  (fab_clear),
    .fab_start  (bank_start),
    .fab_write  (bank_write),
    .fab_bank   (bank_select),
    .fab_word   (bank_word),
    .fab_slice  (bank_slice),
    .fab_wdata  (bank_wdata),
    .fab_idle   (bank_idle),
    .fab_done   (bank_done),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_clear (core_clear),
    .host_req   (host_req),
    .host_write (host_write),
    .host_bank  (host_bank),
    .host_word  (host_word),
    .host_slice (host_slice),
    .host_wdata (host_wdata),
    .host_ack   (host_ack)
  );

  // Events to the fabric side, in EVENTS register order
  assign core_events = {evt_err_short, evt_err_narrow, evt_err_row, evt_err_sof, evt_sof};

  for (genvar index = 0; index < EVENTS; index++) begin : g_event
    bagan_event_crossing u_event (
      .core_clk            (core_clk),
      .core_rst_n          (core_rst_n),
      .core_down           (core_down),
      .core_toggle_clear   (core_toggle_clear),
      .core_events_enabled (core_events_enabled),
      .core_event          (core_events[index]),
      .fab_clk             (fab_clk),
      .fab_rst_n           (fab_rst_n),
      .fab_clear           (fab_clear),
      .fab_settled         (fab_settled),
      .fab_event           (fab_events[index])
    );
  end

endmodule
