// Line pools and column assembler
module bagan_assembler
  import bagan_pkg::*;
(
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             token,
  input  logic             swap_in_flight,

  // oldest beat of the skid buffer
  input  logic             head_valid,
  input  logic [23:0]      head_pixels,
  input  logic             head_sof,
  input  logic             head_last,
  input  logic [1:0]       head_beat,
  input  logic [7:0]       head_word,
  input  logic [1:0]       head_pool,
  input  logic             head_output_row,
  input  logic             head_output_first,
  input  logic             head_output_beat,
  input  logic             head_output_sof,
  output logic             pop,

  // column bus
  output logic             col_valid,
  output logic             col_out,
  output logic             col_first,
  output logic             col_last,
  output logic             col_sof,
  output logic [COL_W-1:0] col_pix,

  // first output beat of a row has left
  output logic             consume
);

  // pixels of one pool word in use
  localparam int WORD_W = POOL_PIX * PIX_W;

  // edges between a row end and the next row
  localparam logic [1:0] ROW_GAP = 2'd2;

  logic                            west_clk;
  logic [POOLS-1:0]                pool_clk;

  logic                            token_q;
  logic [1:0]                      gap_q;
  logic                            row_start_busy;
  logic                            take;
  logic                            row_start_read;
  logic                            read_now;
  logic                            write_now;
  logic                            read_beat;
  logic                            write_beat;
  logic [7:0]                      read_word_q;
  logic [7:0]                      pool_address_next;
  logic [1:0]                      row_start_pool_q;

  logic [POOLS-1:0]                pool_enable;
  logic [POOLS-1:0]                pool_write;
  logic [POOLS-1:0][7:0]           pool_address;
  logic [WORD_W-1:0]               write_pixels_q;
  logic [POOL_BITS-1:0]            pool_wdata;
  logic [POOLS-1:0][POOL_BITS-1:0] pool_rdata;

  logic                            request_read_q;
  logic [1:0]                      request_pool_q;
  logic                            access_read_q;
  logic [1:0]                      access_pool_q;
  logic [POOLS-1:0][WORD_W-1:0]    next_word;
  logic [1:0]                      next_pool_q;
  logic [POOLS-1:0][WORD_W-1:0]    window_word_q;

  logic                            stage_valid_q;
  logic [23:0]                     stage_pixels_q;
  logic [1:0]                      stage_beat_q;
  logic                            stage_last_q;
  logic                            stage_output_row_q;
  logic                            stage_output_first_q;
  logic                            stage_output_beat_q;
  logic                            stage_output_sof_q;
  logic                            column_valid_q;
  logic [23:0]                     column_pixels_q;
  logic [1:0]                      column_beat_q;
  logic                            column_last_q;
  logic                            column_output_row_q;
  logic                            column_output_first_q;
  logic                            column_output_beat_q;
  logic                            column_output_sof_q;
  logic [COL_W-1:0]                columns;

  // Gate the region clock
  bagan_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  // Gate each pool clock the same way
  for (genvar p = 0; p < POOLS; p++) begin : g_pool_gate
    bagan_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (~hold),
      .test_enable (scan_en),
      .gated_clk   (pool_clk[p])
    );
  end

  // Copy the loader token
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      token_q <= 1'b0;
    end else begin
      token_q <= token;
    end
  end

  // Take a beat between row gaps
  // The first output beat of a row waits for the token. A frame start waits
  // until the last row start ahead of it has been reported as swapped, so the
  // loader sees consume, row_swap and frame_start in that order even after a
  // cut row.
  assign row_start_busy = (stage_valid_q & stage_output_first_q)
                        | (column_valid_q & column_output_first_q)
                        | col_first
                        | swap_in_flight;
  assign take = head_valid
              & (gap_q == '0)
              & (~head_output_first | token_q)
              & (~head_sof | ~row_start_busy);
  assign pop = take & ~hold;

  // Count the row gap
  always_ff @(posedge west_clk) begin
    if (!reset_n) begin
      gap_q <= '0;
    end else if (take & head_last) begin
      gap_q <= ROW_GAP;
    end else if (gap_q != '0) begin
      gap_q <= gap_q - 2'd1;
    end
  end

  // Remember the next row's pool
  always_ff @(posedge west_clk) begin
    if (take & head_last) begin
      row_start_pool_q <= head_pool + 2'd1;
    end
  end

  // Plan the pool accesses
  // Beat 1 of a word reads the next word from every pool, the last beat of a
  // word writes it, and the first gap edge after a row reads word 0. Each
  // access is registered at the take and made on the next pool edge.
  assign row_start_read = gap_q == ROW_GAP;
  assign read_beat = (head_beat == 2'd1) & ~head_last;
  assign write_beat = (head_beat == 2'd3) | head_last;
  assign read_now = (take & read_beat) | row_start_read;
  assign write_now = take & write_beat;

  // Count the words read in a row
  always_ff @(posedge west_clk) begin
    if (row_start_read) begin
      read_word_q <= 8'd1;
    end else if (take & read_beat) begin
      read_word_q <= read_word_q + 8'd1;
    end
  end

  // Choose the address without waiting for the take
  always_comb begin
    if (row_start_read) begin
      pool_address_next = '0;
    end else if (write_beat) begin
      pool_address_next = head_word;
    end else begin
      pool_address_next = read_word_q;
    end
  end

  // Register the pool pins
  for (genvar p = 0; p < POOLS; p++) begin : g_pool_request
    logic       enable_q;
    logic       write_q;
    logic [7:0] address_q;

    always_ff @(posedge pool_clk[p]) begin
      if (!reset_n) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
      end else begin
        enable_q <= read_now | (write_now & (head_pool == p));
        write_q <= write_now & (head_pool == p);
      end
    end

    always_ff @(posedge pool_clk[p]) begin
      address_q <= pool_address_next;
    end

    assign pool_enable[p] = enable_q;
    assign pool_write[p] = write_q;
    assign pool_address[p] = address_q;
  end

  // Collect the incoming row's word
  always_ff @(posedge west_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (take & (head_beat == 2'(slot))) begin
        write_pixels_q[24*slot +: 24] <= head_pixels;
      end
    end
  end

  assign pool_wdata = {{(POOL_BITS - WORD_W){1'b0}}, write_pixels_q};

  // Line pools
  bagan_pool_ram u_pool0 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .clock_enable (~hold),
    .ce           (pool_enable[0]),
    .we           (pool_write[0]),
    .addr         (pool_address[0]),
    .wdata        (pool_wdata),
    .rdata        (pool_rdata[0])
  );

  bagan_pool_ram u_pool1 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .clock_enable (~hold),
    .ce           (pool_enable[1]),
    .we           (pool_write[1]),
    .addr         (pool_address[1]),
    .wdata        (pool_wdata),
    .rdata        (pool_rdata[1])
  );

  bagan_pool_ram u_pool2 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .clock_enable (~hold),
    .ce           (pool_enable[2]),
    .we           (pool_write[2]),
    .addr         (pool_address[2]),
    .wdata        (pool_wdata),
    .rdata        (pool_rdata[2])
  );

  bagan_pool_ram u_pool3 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .clock_enable (~hold),
    .ce           (pool_enable[3]),
    .we           (pool_write[3]),
    .addr         (pool_address[3]),
    .wdata        (pool_wdata),
    .rdata        (pool_rdata[3])
  );

  // Follow a read to its data
  always_ff @(posedge west_clk) begin
    if (!reset_n) begin
      request_read_q <= 1'b0;
      access_read_q <= 1'b0;
    end else begin
      request_read_q <= read_now;
      access_read_q <= request_read_q;
    end
  end

  always_ff @(posedge west_clk) begin
    request_pool_q <= row_start_read ? row_start_pool_q : head_pool;
    access_pool_q <= request_pool_q;
    if (access_read_q) begin
      next_pool_q <= access_pool_q;
    end
  end

  // Capture read data one pool edge after the read
  for (genvar p = 0; p < POOLS; p++) begin : g_pool_capture
    logic [WORD_W-1:0] word_q;

    always_ff @(posedge pool_clk[p]) begin
      if (access_read_q) begin
        word_q <= pool_rdata[p][WORD_W-1:0];
      end
    end

    assign next_word[p] = word_q;
  end

  // Register the taken beat
  always_ff @(posedge west_clk) begin
    if (!reset_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= take;
    end
  end

  always_ff @(posedge west_clk) begin
    stage_pixels_q <= head_pixels;
    stage_beat_q <= head_beat;
    stage_last_q <= head_last;
    stage_output_row_q <= head_output_row;
    stage_output_first_q <= head_output_first;
    stage_output_beat_q <= head_output_beat;
    stage_output_sof_q <= head_output_sof;
  end

  // Load the window rows as beat 0 of a word moves on
  // Window row i, oldest first, comes from pool (row + i) mod 4. The load
  // waits one edge after the take, so its enable starts at a register.
  always_ff @(posedge west_clk) begin
    if (stage_valid_q & (stage_beat_q == 2'd0)) begin
      for (int i = 0; i < POOLS; i++) begin
        window_word_q[i] <= next_word[2'(next_pool_q + i)];
      end
    end
  end

  // Follow the beat to the window
  always_ff @(posedge west_clk) begin
    if (!reset_n) begin
      column_valid_q <= 1'b0;
    end else begin
      column_valid_q <= stage_valid_q;
    end
  end

  always_ff @(posedge west_clk) begin
    column_pixels_q <= stage_pixels_q;
    column_beat_q <= stage_beat_q;
    column_last_q <= stage_last_q;
    column_output_row_q <= stage_output_row_q;
    column_output_first_q <= stage_output_first_q;
    column_output_beat_q <= stage_output_beat_q;
    column_output_sof_q <= stage_output_sof_q;
  end

  // Form two columns, oldest row first
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < POOLS; i++) begin
        columns[60*c + 12*i +: 12] = window_word_q[i][24*column_beat_q + 12*c +: 12];
      end
      columns[60*c + 48 +: 12] = column_pixels_q[12*c +: 12];
    end
  end

  // Drive the column bus
  always_ff @(posedge west_clk) begin
    if (!reset_n) begin
      col_valid <= 1'b0;
      col_out <= 1'b0;
      col_first <= 1'b0;
      col_last <= 1'b0;
      col_sof <= 1'b0;
    end else begin
      col_valid <= column_valid_q & column_output_row_q;
      col_out <= column_valid_q & column_output_beat_q;
      col_first <= column_valid_q & column_output_first_q;
      col_last <= column_valid_q & column_output_beat_q & column_last_q;
      col_sof <= column_valid_q & column_output_sof_q;
    end
  end

  always_ff @(posedge west_clk) begin
    col_pix <= columns;
  end

  // Tell the loader a row has started
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      consume <= 1'b0;
    end else begin
      consume <= col_first & ~hold;
    end
  end

endmodule
