// Port protocol assertions
module bagan_tb_protocol (
  input logic        core_clk,
  input logic        fab_clk,
  input logic        core_rst_n,
  input logic        fab_rst_n,
  input logic        s_axis_tvalid,
  input logic        s_axis_tready,
  input logic        m_axis_tvalid,
  input logic        m_axis_tready,
  input logic        m_axis_tuser,
  input logic        m_axis_tlast,
  input logic [95:0] m_axis_tdata,
  input logic        hreadyout,
  input logic        hresp,
  input logic        irq,
  input logic        irq_allowed
);

  localparam int REPORT_LIMIT = 12;

  // A sink stall stops the hold domain on its fourth edge, so at most three
  // more beats leave the skid buffer, which with the port register holds five.
  localparam int STALL_INPUT_LIMIT = 8;

  int errors = 0;

  // core side history
  bit core_reset_seen = 1'b0;
  logic core_reset_before = 1'b0;
  bit stalled_before = 1'b0;
  logic [97:0] output_before = '0;
  bit in_stall = 1'b0;
  int stall_beats = 0;
  int longest_stall_beats = 0;

  // fabric side history
  bit fab_reset_seen = 1'b0;
  logic fab_reset_before = 1'b0;
  logic error_first_before = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("[%0t] ERROR protocol: %s", $realtime, message);
    end
  endtask

  // Check the stream ports
  always @(posedge core_clk) begin
    bit stalled;
    if (core_reset_seen) begin

      // ports idle after every edge that samples reset
      if (core_reset_before !== 1'b1) begin
        if (s_axis_tready !== 1'b0) begin
          fail($sformatf("s_axis_tready is %b after an edge that sampled core_rst_n low", s_axis_tready));
        end
        if (m_axis_tvalid !== 1'b0) begin
          fail($sformatf("m_axis_tvalid is %b after an edge that sampled core_rst_n low", m_axis_tvalid));
        end
      end else begin
        if ($isunknown({s_axis_tready, m_axis_tvalid})) begin
          fail("s_axis_tready or m_axis_tvalid is unknown out of reset");
        end

        // a waiting beat holds still
        if (stalled_before) begin
          if (m_axis_tvalid !== 1'b1) begin
            fail("m_axis_tvalid fell while the beat waited for m_axis_tready");
          end else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== output_before) begin
            fail("m_axis_tuser, m_axis_tlast or m_axis_tdata changed while the beat waited");
          end
        end
      end

      // input held within three edges of a sink stall
      stalled = core_rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
      if (stalled) begin
        if (!in_stall) begin
          in_stall = 1'b1;
          stall_beats = 0;
        end
        if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
          stall_beats++;
          if (stall_beats > longest_stall_beats) begin
            longest_stall_beats = stall_beats;
          end
          if (stall_beats == STALL_INPUT_LIMIT + 1) begin
            fail($sformatf("input took more than %0d beats after the output stalled", STALL_INPUT_LIMIT));
          end
        end
      end else begin
        in_stall = 1'b0;
      end
      stalled_before = stalled;
    end
    output_before = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    core_reset_before = core_rst_n;
    if (core_rst_n === 1'b0) begin
      core_reset_seen = 1'b1;
    end
  end

  // Check the host port and the interrupt
  always @(posedge fab_clk) begin
    if (fab_reset_seen) begin

      // hreadyout high and hresp low through the reset
      if (fab_reset_before !== 1'b1) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          fail($sformatf("hreadyout %b, hresp %b after an edge that sampled fab_rst_n low", hreadyout, hresp));
        end
      end else if (fab_rst_n === 1'b1) begin
        if ($isunknown({hreadyout, hresp, irq})) begin
          fail("hreadyout, hresp or irq is unknown out of reset");
        end

        // two-cycle error response
        if (hresp === 1'b1 && hreadyout === 1'b1 && error_first_before !== 1'b1) begin
          fail("ERROR response without its first cycle");
        end
        if (error_first_before === 1'b1 && !(hresp === 1'b1 && hreadyout === 1'b1)) begin
          fail("ERROR response not completed in its second cycle");
        end
      end

      // interrupt only after an enabled event
      if (fab_rst_n === 1'b1 && irq_allowed !== 1'b1 && irq !== 1'b0) begin
        fail($sformatf("irq is %b with no enabled event since the last reset", irq));
      end
    end
    error_first_before = hresp === 1'b1 && hreadyout === 1'b0 && fab_rst_n === 1'b1;
    fab_reset_before = fab_rst_n;
    if (fab_rst_n === 1'b0) begin
      fab_reset_seen = 1'b1;
    end
  end

endmodule
