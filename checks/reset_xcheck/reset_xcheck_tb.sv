// Reset X check of the top

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = 8;
  localparam real CORE_HALF_PERIOD = 0.625;
  localparam real RING_HALF_PERIOD = 5.0;
  localparam int RESET_RING_CYCLES = 4;

  // Signals start unknown and the resets are applied at once
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic [2:0]   s_axis_tdest;
  logic         s_axis_tlast;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [7:0]   s_axis_room;

  wire  [63:0]  m_axis_tdata;
  wire  [2:0]   m_axis_tdest;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;

  logic [7:0]   ring_in;
  logic         ring_in_frame = 1'b0;
  wire  [7:0]   ring_out;
  wire          ring_out_frame;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  always #(CORE_HALF_PERIOD) core_clk = !core_clk;
  always #(RING_HALF_PERIOD) ring_clk = !ring_clk;

  rxe_top dut (.*);

  // Tap the partition ports
  logic [ENGINES-1:0] engine_in_credit;
  logic [ENGINES-1:0] engine_rec_valid;
  logic [ENGINES-1:0] engine_rec_last;
  logic [ENGINES-1:0] engine_ring_out_frame;
  logic [7:0]         engine_ring_out [ENGINES];

`define TAP_ENGINE(k) \
  assign engine_in_credit[k] = dut.u_engine``k``.in_credit; \
  assign engine_rec_valid[k] = dut.u_engine``k``.rec_valid; \
  assign engine_rec_last[k] = dut.u_engine``k``.rec_last; \
  assign engine_ring_out_frame[k] = dut.u_engine``k``.ring_out_frame; \
  assign engine_ring_out[k] = dut.u_engine``k``.ring_out;

  `TAP_ENGINE(0)
  `TAP_ENGINE(1)
  `TAP_ENGINE(2)
  `TAP_ENGINE(3)
  `TAP_ENGINE(4)
  `TAP_ENGINE(5)
  `TAP_ENGINE(6)
  `TAP_ENGINE(7)

`undef TAP_ENGINE

  // Watched outputs, one name each
  typedef struct {
    string name;
    int    unknown_samples;
    real   first_time;
    string first_value;
    bit    first_while_invalid;
  } watch_t;

  watch_t watched[string];
  string  watch_order[$];
  int     samples;

  function automatic void note(string name, logic [63:0] value, int width, bit unknown, bit invalid = 1'b0);
    if (!watched.exists(name)) begin
      watched[name] = '{name, 0, 0.0, "", 1'b0};
      watch_order.push_back(name);
    end
    if (unknown) begin
      if (watched[name].unknown_samples == 0) begin
        watched[name].first_time = $realtime;
        watched[name].first_value = $sformatf("%b", value & ((64'd1 << width) - 1));
        watched[name].first_value = watched[name].first_value.substr(64 - width, 63);
        watched[name].first_while_invalid = invalid;
        $error("%s is unknown (%s) at %0.3f ns, in cycle %0d after the release", name,
               watched[name].first_value, $realtime, samples);
      end
      watched[name].unknown_samples++;
    end
  endfunction

  // Sample every output in the middle of a core cycle
  task automatic sample();
    samples++;
    note("s_axis_tready", s_axis_tready, 1, $isunknown(s_axis_tready));
    note("s_axis_room", s_axis_room, 8, $isunknown(s_axis_room));
    note("m_axis_tvalid", m_axis_tvalid, 1, $isunknown(m_axis_tvalid));
    note("m_axis_tlast", m_axis_tlast, 1, $isunknown(m_axis_tlast), m_axis_tvalid === 1'b0);
    note("m_axis_tdest", m_axis_tdest, 3, $isunknown(m_axis_tdest), m_axis_tvalid === 1'b0);
    note("ring_out_frame", ring_out_frame, 1, $isunknown(ring_out_frame));
    note("ring_out", ring_out, 8, ring_out_frame === 1'b1 && $isunknown(ring_out));
    for (int engine = 0; engine < ENGINES; engine++) begin
      string path = $sformatf("u_engine%0d.", engine);
      note({path, "in_credit"}, engine_in_credit[engine], 1, $isunknown(engine_in_credit[engine]));
      note({path, "rec_valid"}, engine_rec_valid[engine], 1, $isunknown(engine_rec_valid[engine]));
      note({path, "rec_last"}, engine_rec_last[engine], 1, $isunknown(engine_rec_last[engine]),
           engine_rec_valid[engine] === 1'b0);
      note({path, "ring_out_frame"}, engine_ring_out_frame[engine], 1, $isunknown(engine_ring_out_frame[engine]));
      note({path, "ring_out"}, engine_ring_out[engine], 8,
           engine_ring_out_frame[engine] === 1'b1 && $isunknown(engine_ring_out[engine]));
    end
  endtask

  // Outputs gated by the reset read 0 while it is asserted
  task automatic expect_low_in_reset();
    if (s_axis_tready !== 1'b0 || s_axis_room !== 8'h00 || m_axis_tvalid !== 1'b0 || ring_out_frame !== 1'b0) begin
      $error("in reset at %0.3f ns: s_axis_tready %b, s_axis_room %b, m_axis_tvalid %b, ring_out_frame %b, expected all 0",
             $realtime, s_axis_tready, s_axis_room, m_axis_tvalid, ring_out_frame);
    end
    if (engine_in_credit !== '0 || engine_rec_valid !== '0 || engine_ring_out_frame !== '0) begin
      $error("in reset at %0.3f ns: engine in_credit %b, rec_valid %b, ring_out_frame %b, expected all 0",
             $realtime, engine_in_credit, engine_rec_valid, engine_ring_out_frame);
    end
  endtask

  int run_cycles = 400;
  int unknown_outputs;

  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    $display("reset_xcheck: all state unknown, both resets low for %0d ring cycles", RESET_RING_CYCLES);

    // Hold both resets and check the gated outputs from the third ring edge on
    repeat (2) @(posedge ring_clk);
    repeat (RESET_RING_CYCLES - 2) begin
      @(posedge ring_clk);
      repeat (8) begin
        @(negedge core_clk);
        expect_low_in_reset();
      end
    end

    // Release both resets between edges
    @(negedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset_xcheck: resets released at %0.3f ns, running %0d core cycles with idle inputs", $realtime, run_cycles);

    repeat (run_cycles) begin
      @(negedge core_clk);
      sample();
    end

    // Report each output
    $display("reset_xcheck: %0d samples of %0d outputs", samples, watch_order.size());
    foreach (watch_order[index]) begin
      watch_t entry;
      entry = watched[watch_order[index]];
      if (entry.unknown_samples != 0) begin
        unknown_outputs++;
        $display("reset_xcheck:   %s unknown in %0d samples, first at %0.3f ns (%s)%s", entry.name,
                 entry.unknown_samples, entry.first_time, entry.first_value,
                 entry.first_while_invalid ? ", its valid was 0 then" : "");
      end
    end

    // A design held in reset would show no unknown output either
    if (s_axis_tready !== 1'b1 || s_axis_room !== 8'hff) begin
      $error("the block is not ready after the release: s_axis_tready %b, s_axis_room %b after %0d cycles",
             s_axis_tready, s_axis_room, run_cycles);
    end

    if (samples == 0 || watch_order.size() == 0) begin
      $error("no output was sampled");
    end else if (unknown_outputs == 0) begin
      $display("reset_xcheck: PASS, no control output unknown");
    end else begin
      $display("reset_xcheck: FAIL, %0d control outputs unknown", unknown_outputs);
    end
    $finish;
  end

endmodule
