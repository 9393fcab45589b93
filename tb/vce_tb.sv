// ----------------------------------------------------------------------
// vce_tb.sv
// Self-checking testbench of vce_top
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module vce_tb;

  localparam int PAIR_DEPTH = 1 << 18;
  localparam int BEAT_DEPTH = 1 << 17;
  localparam int MAX_FRAMES = 64;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [11:0] ID     = 12'h000;
  localparam logic [11:0] CTRL   = 12'h004;
  localparam logic [11:0] RATE   = 12'h008;
  localparam logic [11:0] LINE   = 12'h00C;
  localparam logic [11:0] FRAME  = 12'h010;
  localparam logic [11:0] IDLE   = 12'h014;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] FRAMES = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h5643_4531;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  localparam int EXACT = 0;
  localparam int SHAPE = 1;

  localparam int STALL_HEADER       = 0;
  localparam int STALL_LAST_PAYLOAD = 1;
  localparam int STALL_TRAILER      = 2;

  localparam int PAUSE_CYCLES      = 100;
  localparam int LEAD_CYCLES       = 200;
  localparam int STOP_CYCLES       = 16;
  localparam int BYPASS_HELD_PAIRS = 7;

  localparam int OVF0  = 0;
  localparam int OVF1  = 1;
  localparam int RUN   = 8;
  localparam int CLKON = 9;

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------

  logic         clk_core;
  logic         clk_axi;
  logic         rst_core_n;
  logic         rst_axi_n;
  logic         pix0_valid;
  logic         pix0_ready;
  logic [59:0]  pix0_data;
  logic         pix0_sol;
  logic         pix0_sof;
  logic         pix1_valid;
  logic         pix1_ready;
  logic [59:0]  pix1_data;
  logic         pix1_sol;
  logic         pix1_sof;
  logic         pkt_valid;
  logic         pkt_ready;
  logic [127:0] pkt_data;
  logic         pkt_sop;
  logic         pkt_eop;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  vce_top dut (
    .clk_core    (clk_core),
    .clk_axi     (clk_axi),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .pix0_valid  (pix0_valid),
    .pix0_ready  (pix0_ready),
    .pix0_data   (pix0_data),
    .pix0_sol    (pix0_sol),
    .pix0_sof    (pix0_sof),
    .pix1_valid  (pix1_valid),
    .pix1_ready  (pix1_ready),
    .pix1_data   (pix1_data),
    .pix1_sol    (pix1_sol),
    .pix1_sof    (pix1_sof),
    .pkt_valid   (pkt_valid),
    .pkt_ready   (pkt_ready),
    .pkt_data    (pkt_data),
    .pkt_sop     (pkt_sop),
    .pkt_eop     (pkt_eop),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  vce_tb_pix #(.DEPTH(PAIR_DEPTH)) u_pix0 (
    .clk   (clk_core),
    .valid (pix0_valid),
    .ready (pix0_ready),
    .data  (pix0_data),
    .sol   (pix0_sol),
    .sof   (pix0_sof)
  );

  vce_tb_pix #(.DEPTH(PAIR_DEPTH)) u_pix1 (
    .clk   (clk_core),
    .valid (pix1_valid),
    .ready (pix1_ready),
    .data  (pix1_data),
    .sol   (pix1_sol),
    .sof   (pix1_sof)
  );

  vce_tb_pkt #(.DEPTH(BEAT_DEPTH)) u_pkt (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .valid (pkt_valid),
    .ready (pkt_ready),
    .data  (pkt_data),
    .sop   (pkt_sop),
    .eop   (pkt_eop)
  );

  vce_tb_axi u_axi (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp)
  );

  // ----------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------

  string       test;
  int          seed;
  real         period_ns;
  int          period_ps;
  realtime     period;
  realtime     skew;
  longint      core_cycle;
  longint      deadline;
  bit          judge_core;
  bit          judge_axi;
  int          core_edges_after_release;
  int          axi_edges_after_release;
  realtime     core_assert_time;
  realtime     core_release_time;
  int          frames_since_reset;
  bit          skew_judged;
  int          stream_skew;
  int          largest_skew;
  int          largest_lead [2];

  // credit pacing
  int          pace_taken [2];
  int          pace_both;
  bit          pace_known;
  bit          pace_compress;
  int          pace_target;
  int          pace_pairs;
  int          pace_beats;
  int          pace_frame;
  int          pace_history [PAUSE_CYCLES];
  int          pace_history_frame [PAUSE_CYCLES];
  int          pace_slot;
  int          lag_both;
  bit          lag_judged;

  // case files
  logic [31:0] frame_settings [4 * MAX_FRAMES];
  logic [31:0] case_counts [3];
  int          frame_count;
  int          pair_count;
  int          beat_count;
  int          frame_pair [MAX_FRAMES + 1];
  int          frame_beat [MAX_FRAMES + 1];

  // frame sequencing hooks
  bit [63:0]   boundary_frames;
  int          held_frame;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // clk_axi toggles on every rising edge of clk_core, so its rising edges
  // fall on clk_core rising edges from the same time base.
  task automatic run_clocks();
    realtime high;
    realtime low;

    high = (period_ps / 2) / 1000.0;
    low  = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low);
      clk_core = 1'b1;
      clk_axi  = !clk_axi;
      #(high);
      clk_core = 1'b0;
    end
  endtask

  always @(posedge clk_core)
    core_cycle++;

  // ----------------------------------------------------------------------
  // Checks common to every run
  // ----------------------------------------------------------------------

  task automatic fail(input string message);
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, core_cycle, $realtime);
    $finish;
  endtask

  always @(posedge clk_core)
    if (core_cycle > deadline)
      fail($sformatf("watchdog: %0d of %0d beats, pairs %0d and %0d accepted",
                     u_pkt.next_beat, u_pkt.end_beat, u_pix0.accepted, u_pix1.accepted));

  task automatic kick(input longint cycles);
    deadline = core_cycle + cycles;
  endtask

  // No transfer on the core ports from assertion until two cycles after release
  always @(posedge clk_core) begin
    if (!rst_core_n)
      core_edges_after_release = 0;
    else if (core_edges_after_release < 1000)
      core_edges_after_release++;
    if (judge_core && core_edges_after_release <= 2) begin
      if (pix0_ready || pix1_ready)
        fail("pixN_ready high in core reset");
      if (pkt_valid)
        fail("pkt_valid high in core reset");
    end
  end

  // AXI ready and valid low from assertion until two cycles after release
  always @(posedge clk_axi) begin
    if (!rst_axi_n)
      axi_edges_after_release = 0;
    else if (axi_edges_after_release < 1000)
      axi_edges_after_release++;
    if (judge_axi && axi_edges_after_release <= 2)
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        fail("AXI ready or valid high in AXI reset");

    // Address and data ready low while a response of their kind waits, and
    // high otherwise. The rise is judged from the fourth edge after release,
    // because the edge that ends the reset window samples the value of the
    // cycle before it.
    if (judge_axi && axi_edges_after_release > 2) begin
      if (axi_rvalid && axi_arready)
        fail("axi_arready high while a read response waits");
      if (axi_bvalid && (axi_awready || axi_wready))
        fail("axi_awready or axi_wready high while a write response waits");
      if (axi_edges_after_release > 3 && !axi_rvalid && !axi_arready)
        fail("axi_arready low with no read response waiting");
      if (axi_edges_after_release > 3 && !axi_bvalid && !u_axi.split_write && !(axi_awready && axi_wready))
        fail("axi_awready or axi_wready low with no write response waiting");
    end
  end

  // Test outputs quiet in operation
  always @(posedge clk_core)
    if (judge_core && scan_out != 0)
      fail("scan_out not 0 in operation");

  // Skew between the streams absorbed up to 64 pairs, no further
  always @(posedge clk_core)
    if (rst_core_n && skew_judged) begin
      stream_skew = u_pix0.accepted > u_pix1.accepted ? u_pix0.accepted - u_pix1.accepted
                                               : u_pix1.accepted - u_pix0.accepted;
      if (stream_skew > largest_skew)
        largest_skew = stream_skew;
      if (u_pix0.accepted > u_pix1.accepted && stream_skew > largest_lead[0])
        largest_lead[0] = stream_skew;
      if (u_pix1.accepted > u_pix0.accepted && stream_skew > largest_lead[1])
        largest_lead[1] = stream_skew;
      if (stream_skew > 64)
        fail($sformatf("skew of %0d pairs between the streams", stream_skew));
    end

  // Payload beats of a compressed frame never run ahead of the credit of
  // the pairs that both streams have accepted. Frame settings come from
  // the first header, which precedes every payload beat of the frame.
  function automatic int credit_beats(input int target, input int pairs);
    int credit;

    credit = -2048 + target * pairs;
    return credit < 0 ? 0 : credit >>> 6;
  endfunction

  always @(posedge clk_core)
    if (!rst_core_n) begin
      pace_taken = '{0, 0};
      pace_known = 1'b0;
      pace_beats = 0;
      pace_frame++;
    end
    else begin
      if (pix0_valid && pix0_ready)
        pace_taken[0] = pix0_sof ? 1 : pace_taken[0] + 1;
      if (pix1_valid && pix1_ready)
        pace_taken[1] = pix1_sof ? 1 : pace_taken[1] + 1;
      if ((pix0_valid && pix0_ready && pix0_sof) || (pix1_valid && pix1_ready && pix1_sof)) begin
        pace_known = 1'b0;
        pace_beats = 0;
        pace_frame++;
      end

      if (pkt_valid && pkt_ready) begin
        if (pkt_sop && pkt_data[33]) begin
          pace_known    = 1'b1;
          pace_compress = pkt_data[32];
          pace_target   = 2 * int'(pkt_data[39:36]);
          pace_pairs    = int'(pkt_data[49:40]) * int'(pkt_data[63:52]);
          pace_beats    = 0;
        end
        else if (!pkt_sop && !pkt_eop)
          pace_beats++;
      end

      pace_both = pace_taken[0] < pace_taken[1] ? pace_taken[0] : pace_taken[1];
      if (judge_core && pace_known && pace_compress && pace_both < pace_pairs &&
          pace_beats > credit_beats(pace_target, pace_both))
        fail($sformatf("%0d payload beats sent with credit for %0d after %0d pairs",
                       pace_beats, credit_beats(pace_target, pace_both), pace_both));

      // Where judged, every beat that the credit allowed PAUSE_CYCLES edges
      // ago must have been sent
      lag_both = pace_history_frame[pace_slot] == pace_frame ? pace_history[pace_slot] : 0;
      pace_history[pace_slot]       = pace_both;
      pace_history_frame[pace_slot] = pace_frame;
      pace_slot = (pace_slot + 1) % PAUSE_CYCLES;
      if (judge_core && lag_judged && pace_known && pace_compress && lag_both < pace_pairs &&
          pace_beats < credit_beats(pace_target, lag_both))
        fail($sformatf("%0d payload beats sent, credit for %0d after %0d pairs %0d cycles before",
                       pace_beats, credit_beats(pace_target, lag_both), lag_both, PAUSE_CYCLES));
    end

  // Frames started since the core reset
  always @(posedge clk_core)
    if (rst_core_n && pix0_valid && pix0_ready && pix0_sof)
      frames_since_reset++;

  always @(negedge rst_core_n) begin
    frames_since_reset = 0;
    skew_judged        = 1'b0;
  end

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  task automatic core_reset_assert();
    rst_core_n       = 1'b0;
    core_assert_time = $realtime;
  endtask

  task automatic core_reset_release();
    rst_core_n        = 1'b1;
    core_release_time = $realtime;
  endtask

  // Pulse of the given length in ns, from now
  task automatic core_reset_pulse(input realtime length);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  task automatic axi_reset_pulse(input realtime length);
    rst_axi_n = 1'b0;
    #(length);
    rst_axi_n = 1'b1;
  endtask

  // Whether an access taken at this time must end with SLVERR
  function automatic bit core_blocked(input realtime taken);
    if (core_assert_time > core_release_time)
      return taken > core_assert_time;
    if (taken > core_assert_time && taken < core_release_time)
      return 1'b1;
    return taken > core_release_time && taken - core_release_time < 2 * period;
  endfunction

  // clk_core edge count at an edge time
  function automatic longint cycle_at(input realtime time_ns);
    return longint'($rtoi((time_ns - (period_ps - period_ps / 2) / 1000.0) / period + 0.5)) + 1;
  endfunction

  function automatic bit same_time(input realtime first, input realtime second);
    return first > second - 0.0005 && first < second + 0.0005;
  endfunction

  function automatic real edge_time(input longint cycle);
    return (period_ps - period_ps / 2) / 1000.0 + (cycle - 1) * period;
  endfunction

  task automatic core_edges(input int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic core_step();
    @(posedge clk_core);
    #(skew);
  endtask

  task automatic axi_step();
    @(posedge clk_axi);
    #(skew);
  endtask

  // ----------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value,
                           input logic [3:0] strobe = 4'hF);
    logic [1:0] response;

    u_axi.write(address, value, strobe, response);
    if (u_axi.write_aborted)
      fail($sformatf("write to 0x%03h aborted", address));
    if (response != OKAY)
      fail($sformatf("write to 0x%03h: response %0d, expected OKAY", address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;

    u_axi.read(address, value, response);
    if (u_axi.read_aborted)
      fail($sformatf("read of 0x%03h aborted", address));
    if (response != OKAY)
      fail($sformatf("read of 0x%03h: response %0d, expected OKAY", address, response));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;

    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     address, value, expected, mask));
  endtask

  task automatic shadow_check_reset();
    reg_check(CTRL,  32'h2);
    reg_check(RATE,  32'd12);
    reg_check(LINE,  32'd960);
    reg_check(FRAME, 32'd2160);
  endtask

  // STATUS with the clock bit left out, which depends on the idle count
  task automatic core_check_reset();
    reg_check(STATUS, 32'h0, ~(32'h1 << CLKON));
    reg_check(FRAMES, 32'h0);
  endtask

  // ----------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------

  function automatic int setting(input int frame, input int field);
    return int'(frame_settings[4 * frame + field]);
  endfunction

  function automatic int used_bpp(input int value);
    return value < 8 ? 8 : value > 12 ? 12 : value;
  endfunction

  function automatic int used_line(input int value);
    return (value == 0 || value > 960) ? 960 : value;
  endfunction

  function automatic int used_frame(input int value);
    return value == 0 ? 1 : value;
  endfunction

  task automatic load_case(input string name);
    string path;
    int    frame;

    path = {"tests/cases/", name, "/"};
    $readmemh({path, "frames.hex"}, frame_settings);
    $readmemh({path, "counts.hex"}, case_counts);
    $readmemh({path, "stim0.hex"}, u_pix0.stim);
    $readmemh({path, "stim1.hex"}, u_pix1.stim);
    $readmemh({path, "expect.hex"}, u_pkt.expect_beats);
    frame_count = int'(case_counts[0]);
    pair_count  = int'(case_counts[1]);
    beat_count  = int'(case_counts[2]);
    if (frame_count < 1 || frame_count > MAX_FRAMES || pair_count > PAIR_DEPTH || beat_count > BEAT_DEPTH)
      fail($sformatf("case %s: counts %0d %0d %0d out of range", name, frame_count, pair_count, beat_count));

    // frame boundaries
    frame = 0;
    for (int i = 0; i < pair_count; i++) begin
      if (u_pix0.stim[i][61] != u_pix1.stim[i][61])
        fail($sformatf("case %s: start-of-frame flags differ at pair %0d", name, i));
      if (u_pix0.stim[i][61]) begin
        if (frame < MAX_FRAMES)
          frame_pair[frame] = i;
        frame++;
      end
    end
    if (frame != frame_count || frame_pair[0] != 0)
      fail($sformatf("case %s: %0d start-of-frame pairs for %0d frames", name, frame, frame_count));
    frame_pair[frame_count] = pair_count;

    frame = 0;
    for (int i = 0; i < beat_count; i++)
      if (u_pkt.expect_beats[i][129] && u_pkt.expect_beats[i][33]) begin
        if (frame < MAX_FRAMES)
          frame_beat[frame] = i;
        frame++;
      end
    if (frame != frame_count || frame_beat[0] != 0)
      fail($sformatf("case %s: %0d first-line headers for %0d frames", name, frame, frame_count));
    frame_beat[frame_count] = beat_count;
    $display("case %s: %0d frames, %0d pairs per stream, %0d beats", name, frame_count, pair_count, beat_count);
  endtask

  // ----------------------------------------------------------------------
  // Frame sequencing
  // ----------------------------------------------------------------------

  task automatic configure(input int frame);
    reg_write(CTRL,  32'(setting(frame, 0) << 1 | 1));
    reg_write(RATE,  32'(setting(frame, 1)));
    reg_write(LINE,  32'(setting(frame, 2)));
    reg_write(FRAME, 32'(setting(frame, 3)));
  endtask

  // Rate and mode written while one stream holds its start-of-frame pair
  // and the other has not yet presented its own
  task automatic boundary_write(input int frame, input int index);
    int compress;
    int bpp;
    bit pix1_first;

    compress   = setting(frame, 0);
    bpp        = setting(frame, 1);
    pix1_first = frame[0] == 0;
    reg_write(CTRL,  32'((compress ^ 1) << 1 | 1));
    reg_write(RATE,  32'(used_bpp(bpp) >= 10 ? 8 : 12));
    reg_write(LINE,  32'(setting(frame, 2)));
    reg_write(FRAME, 32'(setting(frame, 3)));

    if (pix1_first) begin
      u_pix1.frames_allowed = index + 1;
      while (!(pix1_valid && pix1_sof))
        core_step();
    end
    else begin
      u_pix0.frames_allowed = index + 1;
      while (!(pix0_valid && pix0_sof))
        core_step();
    end
    core_edges(3);
    reg_write(RATE, 32'(bpp));
    reg_write(CTRL, 32'(compress << 1 | 1));
    $display("frame %0d: rate and mode written while only pix%0d held its start-of-frame pair",
             frame, pix1_first ? 1 : 0);
    if (u_pix0.frames_started != index || u_pix1.frames_started != index)
      fail("start-of-frame pair taken before the other stream presented its own");
    u_pix0.frames_allowed = index + 1;
    u_pix1.frames_allowed = index + 1;
  endtask

  task automatic configure_frames(input int first, input int last);
    for (int frame = first; frame < last; frame++) begin
      while (u_pix0.frames_started < frame - first || u_pix1.frames_started < frame - first)
        core_step();
      while (frame == held_frame)
        core_step();
      if (boundary_frames[frame])
        boundary_write(frame, frame - first);
      else begin
        configure(frame);
        u_pix0.frames_allowed = frame - first + 1;
        u_pix1.frames_allowed = frame - first + 1;
      end
    end
  endtask

  // Frames first .. last - 1, configured as their start-of-frame pairs come up
  task automatic begin_play(input int first, input int last);
    u_pix0.start(frame_pair[first], frame_pair[last]);
    u_pix1.start(frame_pair[first], frame_pair[last]);
    u_pkt.expect_range(frame_beat[first], frame_beat[last]);
    skew_judged = 1'b1;
    kick(20000 + 8 * (frame_pair[last] - frame_pair[first]) + 4 * (frame_beat[last] - frame_beat[first]));
    fork
      configure_frames(first, last);
    join_none
  endtask

  task automatic finish_play();
    while (!(u_pkt.done() && u_pix0.done() && u_pix1.done()))
      core_step();
  endtask

  // Frame numbers counted by the bench from here on
  task automatic renumber();
    u_pkt.renumber          = 1'b1;
    u_pkt.frame_number_next = frames_since_reset;
  endtask

  task automatic play(input int first, input int last);
    begin_play(first, last);
    finish_play();
  endtask

  // Nothing more may arrive, and the frame counter must agree
  task automatic settle();
    kick(5000);
    core_edges(200);
    if (!u_pkt.done())
      fail("beats missing at the end of the run");
    reg_check(STATUS, 32'h0, 32'h1 << RUN);
    reg_check(FRAMES, 32'(frames_since_reset));
  endtask

  // ----------------------------------------------------------------------
  // Synthetic frames
  // ----------------------------------------------------------------------

  // Pairs with flat or random colour and the header and trailer beats that
  // the interface defines. Payload beats are exact in bypass and placeholders
  // in compress mode, which is then checked by shape only.
  task automatic build_frame(input int frame, input int compress, input int bpp_written,
                             input int line_written, input int frame_written);
    int           width;
    int           height;
    int           bpp;
    int           pair;
    int           beat;
    int           words;
    int           credit;
    int           sent;
    int           due;
    int           bits;
    logic [59:0]  colour [2];
    logic [127:0] stream [2];
    logic [63:0]  word [2];
    logic [127:0] header;
    logic [127:0] trailer;

    width  = used_line(line_written);
    height = used_frame(frame_written);
    bpp    = used_bpp(bpp_written);
    pair   = frame_pair[frame];
    beat   = frame_beat[frame];
    colour[0] = {$urandom(), $urandom()};
    colour[1] = {$urandom(), $urandom()};
    frame_settings[4 * frame]     = 32'(compress);
    frame_settings[4 * frame + 1] = 32'(bpp_written);
    frame_settings[4 * frame + 2] = 32'(line_written);
    frame_settings[4 * frame + 3] = 32'(frame_written);

    sent = 0;
    for (int line = 0; line < height; line++) begin
      header          = '0;
      header[15:0]    = 16'(line);
      header[32]      = 1'(compress);
      header[33]      = line == 0;
      header[34]      = line == height - 1;
      header[39:36]   = 4'(bpp);
      header[49:40]   = 10'(width);
      header[63:52]   = 12'(height);
      u_pkt.expect_beats[beat++] = {2'b10, header};

      // pairs of both slices and the bypass lane words
      bits      = 0;
      stream[0] = '0;
      stream[1] = '0;
      words     = 0;
      for (int j = 0; j < width; j++) begin
        for (int slice = 0; slice < 2; slice++) begin
          logic [59:0] value;

          value = compress ? colour[slice] : {$urandom(), $urandom()};
          if (slice == 0)
            u_pix0.stim[pair] = {line == 0 && j == 0, j == 0, value};
          else
            u_pix1.stim[pair] = {line == 0 && j == 0, j == 0, value};
          stream[slice] = (stream[slice] << 60) | 128'(value);
        end
        pair++;
        bits += 60;
        if (bits >= 64) begin
          bits -= 64;
          for (int slice = 0; slice < 2; slice++)
            word[slice] = 64'(stream[slice] >> bits);
          if (!compress)
            u_pkt.expect_beats[beat++] = {2'b00, word[1], word[0]};
          words++;
        end
      end
      if (bits > 0) begin
        for (int slice = 0; slice < 2; slice++)
          word[slice] = 64'(stream[slice] << (64 - bits));
        if (!compress)
          u_pkt.expect_beats[beat++] = {2'b00, word[1], word[0]};
        words++;
      end

      // payload beats of a compressed line follow the credit counter
      if (compress) begin
        credit = -2048 + (line + 1) * width * 2 * bpp;
        due    = (credit >>> 6) > 0 ? (credit >>> 6) : 0;
        words  = due - sent;
        sent   = due;
        if (line < height - 1)
          for (int i = 0; i < words; i++)
            u_pkt.expect_beats[beat++] = {2'b00, 128'h0};
        else
          words = 0;
      end

      trailer        = '0;
      trailer[15:0]  = 16'(line);
      trailer[31:16] = 16'(words);
      if (!compress) begin
        trailer[47:32] = 16'(words * 64 - width * 60);
        trailer[63:48] = 16'(words * 64 - width * 60);
      end
      u_pkt.expect_beats[beat++] = {2'b01, trailer};
    end
    frame_pair[frame + 1] = pair;
    frame_beat[frame + 1] = beat;
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  // Sustained workload, both inputs valid in every cycle
  task automatic run_workload();
    logic [31:0] status;
    longint      first;
    longint      last;
    real         pixels_per_cycle;

    load_case("workload");
    begin_play(0, frame_count);
    while (u_pix0.accepted < (frame_pair[1] - frame_pair[0]) / 2)
      core_step();
    reg_read(STATUS, status);
    if (!status[RUN] || !status[CLKON])
      fail($sformatf("STATUS 0x%08h inside a frame, RUN and CLKON expected", status));
    finish_play();

    pixels_per_cycle = 4.0;
    for (int frame = 0; frame < frame_count; frame++) begin
      real figure;

      first  = u_pix0.first_of_frame[frame] < u_pix1.first_of_frame[frame] ?
               u_pix0.first_of_frame[frame] : u_pix1.first_of_frame[frame];
      last   = u_pix0.last_of_frame[frame] > u_pix1.last_of_frame[frame] ?
               u_pix0.last_of_frame[frame] : u_pix1.last_of_frame[frame];
      figure = 4.0 * (frame_pair[frame + 1] - frame_pair[frame]) / real'(last - first + 1);
      if (figure < pixels_per_cycle)
        pixels_per_cycle = figure;
    end
    first = u_pix0.first_accept < u_pix1.first_accept ? u_pix0.first_accept : u_pix1.first_accept;
    $display("FIGURE pixels_per_cycle %.4f", pixels_per_cycle);
    $display("FIGURE cycles %0d", u_pkt.last_beat_cycle - first + 1);
    $display("FIGURE workload_start_ns %.3f", edge_time(first));
    $display("FIGURE workload_end_ns %.3f", edge_time(u_pkt.last_beat_cycle));
    if (pixels_per_cycle < 3.99)
      fail($sformatf("throughput %.4f pixels per cycle, at least 3.99 required", pixels_per_cycle));
    settle();
  endtask

  task automatic run_case(input string name);
    load_case(name);
    play(0, frame_count);
    settle();
  endtask

  // Core reset first, so that frame numbers restart
  task automatic run_case_after_reset(input string name);
    core_step();
    core_reset_pulse(6 * period);
    core_edges(4);
    u_pkt.expect_range(0, 0);
    run_case(name);
  endtask

  // Link stalls with pkt_ready high in about 60% of cycles
  task automatic run_backpressure();
    u_pkt.ready_percent = 60;
    run_case("mixed");
    run_case_after_reset("bypass");
    run_trailer_stall();
  endtask

  // Random gaps on each stream and random skew at every frame start
  task automatic run_gaps();
    u_pix0.gap_percent   = 20;
    u_pix1.gap_percent   = 30;
    u_pix0.sof_delay_max = 100;
    u_pix1.sof_delay_max = 100;
    run_case("mixed");
    run_case_after_reset("short");
    run_case_after_reset("narrow");
    $display("largest skew between the streams: %0d pairs", largest_skew);
    run_pacing();
  endtask

  // Both streams held at pair m of a frame. Once the pipeline has drained,
  // every payload beat that the credit allows must have been sent.
  task automatic pause_at(input int frame, input int m);
    int hold;
    int expected;

    hold = frame_pair[frame] + m;
    if (u_pix0.next_pair > hold || u_pix1.next_pair > hold)
      fail($sformatf("pause at pair %0d of frame %0d set too late", m, frame));
    u_pix0.hold_pair = hold;
    u_pix1.hold_pair = hold;
    while (u_pix0.next_pair < hold || u_pix1.next_pair < hold)
      core_step();

    core_edges(PAUSE_CYCLES);
    expected = credit_beats(2 * used_bpp(setting(frame, 1)), m);
    if (!pace_known || pace_beats != expected)
      fail($sformatf("frame %0d held after %0d pairs: %0d payload beats sent, credit for %0d",
                     frame, m, pace_known ? pace_beats : 0, expected));
    $display("frame %0d held after %0d pairs: %0d payload beats", frame, m, pace_beats);
    u_pix0.hold_pair = -1;
    u_pix1.hold_pair = -1;
  endtask

  // One stream held at pair m of a frame while the other runs on, which
  // must get exactly 64 pairs ahead and then be held itself
  task automatic lead_at(input int frame, input int m, input int held);
    int hold;
    int lead;

    hold = frame_pair[frame] + m;
    if (u_pix0.next_pair > hold || u_pix1.next_pair > hold)
      fail($sformatf("hold at pair %0d of frame %0d set too late", m, frame));
    if (held == 0)
      u_pix0.hold_pair = hold;
    else
      u_pix1.hold_pair = hold;
    while ((held == 0 ? u_pix0.next_pair : u_pix1.next_pair) < hold)
      core_step();

    core_edges(LEAD_CYCLES);
    lead = held == 0 ? u_pix1.next_pair - hold : u_pix0.next_pair - hold;
    if (lead != 64)
      fail($sformatf("pix%0d ran %0d pairs ahead while pix%0d was held", 1 - held, lead, held));
    u_pix0.hold_pair = -1;
    u_pix1.hold_pair = -1;
  endtask

  // Equal gaps on both streams, so that the skew changes sign often. The
  // pauses sit where the credit is an exact multiple of 64, and each stream
  // is once held while the other runs ahead.
  task automatic run_pacing();
    int pairs;
    int target;
    int m;

    core_step();
    core_reset_pulse(6 * period);
    core_edges(4);
    u_pkt.expect_range(0, 0);
    load_case("mixed");
    u_pix0.gap_percent = 25;
    u_pix1.gap_percent = 25;
    largest_lead       = '{0, 0};
    begin_play(0, frame_count);

    for (int frame = 0; frame < frame_count; frame++) begin
      if (setting(frame, 0) == 0)
        continue;
      pairs  = frame_pair[frame + 1] - frame_pair[frame];
      target = 2 * used_bpp(setting(frame, 1));
      if (frame == 0)
        lead_at(frame, pairs / 10, 0);
      for (int k = 1; k < 5; k++) begin
        m = k * pairs / 5;
        while ((target * m) % 64 != 0 || credit_beats(target, m) == 0)
          m++;
        pause_at(frame, m);
        if (frame == 0 && k == 2)
          lead_at(frame, m + pairs / 10, 1);
      end
    end

    finish_play();
    settle();
    $display("largest lead of pix0 %0d pairs, of pix1 %0d pairs", largest_lead[0], largest_lead[1]);
    if (largest_lead[0] != 64 || largest_lead[1] != 64)
      fail("the streams did not each lead by 64 pairs");
  endtask

  // Pairs outside a frame, which must be taken and dropped
  task automatic present_outside(input int first, input int count, input bit start);
    for (int i = first; i < first + count; i++) begin
      u_pix0.stim[i] = {start && i == first, 1'b0, 60'({$urandom(), $urandom()})};
      u_pix1.stim[i] = {start && i == first, 1'b0, 60'({$urandom(), $urandom()})};
    end
    u_pix0.start(first, first + count);
    u_pix1.start(first, first + count);
    u_pix0.frames_allowed = 1;
    u_pix1.frames_allowed = 1;
  endtask

  task automatic run_discard();
    int saved;
    int base;

    saved = frames_since_reset;
    base  = frame_pair[frame_count];
    u_pkt.expect_range(u_pkt.next_beat, u_pkt.next_beat);
    kick(20000);

    // pairs between frames
    present_outside(base, 40, 1'b0);
    finish_play();

    // start-of-frame pairs with the block disabled
    reg_write(CTRL, 32'h2);
    present_outside(base, 4, 1'b1);
    finish_play();

    // held while enabled, dropped once the enable is cleared
    reg_write(CTRL, 32'h3);
    present_outside(base, 1, 1'b1);
    u_pix1.active = 1'b0;
    core_edges(30);
    if (u_pix0.accepted != 0)
      fail("start-of-frame pair taken with the block enabled and no pair on pix1");
    reg_write(CTRL, 32'h2);
    core_edges(30);
    if (u_pix0.accepted != 1)
      fail("start-of-frame pair still held after the enable was cleared");

    core_edges(50);
    frames_since_reset = saved;
    reg_check(FRAMES, 32'(saved));
    reg_check(STATUS, 32'h0, 32'h1 << RUN);
  endtask

  // Settings written between the start-of-frame pairs, then clocks gated
  task automatic run_frames();
    logic [31:0] status;
    longint      last_pair;
    int          idle;

    idle = 40;
    load_case("mixed");
    reg_write(IDLE, 32'(idle));
    reg_check(IDLE, 32'(idle));
    for (int frame = 1; frame < frame_count; frame++)
      boundary_frames[frame] = 1'b1;
    begin_play(0, frame_count);
    while (!(u_pix0.done() && u_pix1.done()))
      core_step();
    last_pair = u_pix0.last_accept > u_pix1.last_accept ? u_pix0.last_accept : u_pix1.last_accept;

    await_clock_stop(idle, last_pair);
    run_discard();

    // wake-up, with the longest idle count after it
    core_edges(50);
    idle = 32'hFFFF;
    reg_write(IDLE, 32'(idle));
    boundary_frames = '0;
    renumber();
    begin_play(0, 1);
    while (u_pix0.accepted < 2)
      core_step();
    reg_read(STATUS, status);
    if (!status[CLKON])
      fail("CLKON low inside the frame after wake-up");
    while (!(u_pix0.done() && u_pix1.done()))
      core_step();
    last_pair = u_pix0.last_accept > u_pix1.last_accept ? u_pix0.last_accept : u_pix1.last_accept;
    await_clock_stop(idle, last_pair);
    finish_play();
    settle();
  endtask

  // Every beat out before the clocks stop, and IDLE cycles after the last pair
  task automatic await_clock_stop(input int idle, input longint last_pair);
    logic [31:0] status;
    longint      stopped;

    kick(idle + 100000);
    stopped = -1;
    while (stopped < 0) begin
      reg_read(STATUS, status);
      if (!status[CLKON]) begin
        stopped = cycle_at(u_axi.read_accept_time);
        if (!u_pkt.done())
          fail($sformatf("CLKON fell with beats %0d to %0d still to come", u_pkt.next_beat, u_pkt.end_beat));
        if (stopped < last_pair + idle)
          fail($sformatf("CLKON fell %0d cycles after the last pair, IDLE is %0d", stopped - last_pair, idle));
        if (stopped > u_pkt.last_beat_cycle + idle + 64)
          fail($sformatf("CLKON fell %0d cycles after the last beat, IDLE is %0d",
                         stopped - u_pkt.last_beat_cycle, idle));
      end
      else if (core_cycle > last_pair + idle + 100000)
        fail("CLKON never fell");
    end
    if (status[RUN])
      fail("RUN set with the clocks stopped");
    $display("clocks stopped %0d cycles after the last beat, IDLE %0d", stopped - u_pkt.last_beat_cycle, idle);
  endtask

  task automatic run_small_cases();
    run_case_after_reset("stuffing");
    run_case_after_reset("history");
    run_case_after_reset("short");
    run_case_after_reset("narrow");
    run_case_after_reset("budget");
    run_case_after_reset("distance");
    run_case_after_reset("margin");
    run_case_after_reset("ceiling");
  endtask

  // Discarded words are flagged in the trailer and in STATUS
  task automatic run_overflow();
    logic [31:0] status;
    logic [31:0] idle;
    longint      last_clear;
    int          damaged [2];

    u_pkt.mode = SHAPE;
    load_case("overflow");
    if (used_bpp(setting(0, 1)) != 8)
      fail("overflow case not at 8 bits per pixel");
    play(0, frame_count);
    core_edges(20);
    reg_read(STATUS, status);
    $display("%0d beats received, %0d in the model's case, damaged trailers: lane 0 %0d, lane 1 %0d, STATUS 0x%08h",
             u_pkt.received, beat_count, u_pkt.damaged_lane0, u_pkt.damaged_lane1, status);
    if (u_pkt.damaged_lane0 + u_pkt.damaged_lane1 == 0)
      fail("no trailer with a damaged flag");

    // sticky bits match the flags
    if (status[OVF0] != (u_pkt.damaged_lane0 > 0) || status[OVF1] != (u_pkt.damaged_lane1 > 0))
      fail($sformatf("STATUS 0x%08h does not match the damaged flags", status));

    // writes to other addresses clear nothing
    reg_read(IDLE, idle);
    reg_write(CTRL, 32'hFFFF_FFFF);
    reg_write(RATE, 32'hFFFF_FFFF);
    reg_write(LINE, 32'hFFFF_FFFF);
    reg_write(FRAME, 32'hFFFF_FFFF);
    reg_write(IDLE, 32'hFFFF_FFFF);
    reg_write(ID, 32'hFFFF_FFFF);
    reg_write(FRAMES, 32'hFFFF_FFFF);
    reg_write(12'h020, 32'hFFFF_FFFF);
    reg_write(STATUS | 12'h400, 32'hFFFF_FFFF);
    reg_check(STATUS, status, 32'h3);
    reg_write(IDLE, idle);
    reg_write(CTRL, 32'h2);

    // a lane with its strobe low, or a 0, clears nothing
    reg_write(STATUS, 32'h3, 4'b1110);
    reg_check(STATUS, status, 32'h3);
    reg_write(STATUS, 32'h0);
    reg_check(STATUS, status, 32'h3);
    reg_write(STATUS, 32'h1, 4'b0001);
    reg_check(STATUS, status & ~32'h1, 32'h3);
    reg_write(STATUS, 32'h3, 4'b0001);
    reg_check(STATUS, 32'h0, 32'h3);
    settle();

    // Clears while words are discarded. The exact cycle of a discard cannot
    // be seen, so only a flag whose words were all lost after the last
    // clear must leave its bit set.
    core_step();
    core_reset_pulse(6 * period);
    core_edges(4);
    renumber();
    begin_play(0, frame_count);
    while (!(u_pix0.done() && u_pix1.done())) begin
      reg_write(STATUS, 32'h3);
      last_clear = cycle_at(u_axi.write_accept_time);
      core_edges($urandom_range(40, 5));
    end
    finish_play();
    core_edges(20);
    reg_read(STATUS, status);
    for (int lane = 0; lane < 2; lane++)
      if (u_pkt.damage_since[lane] > last_clear + 4 && !status[lane])
        fail($sformatf("OVF%0d clear after a discard flagged in the trailer at cycle %0d, last clear at %0d",
                       lane, u_pkt.damage_since[lane], last_clear));
    settle();

    // Exact beats of a normal case next, with no reset in between, so that
    // discarded words left in the fullness or history would show. Its frame
    // numbers carry on from the overflow frames.
    u_pkt.mode = EXACT;
    load_case("reset");
    renumber();
    play(0, frame_count);
    settle();

    // fullness held at its limit, with the last words of the frame lost
    u_pkt.mode = SHAPE;
    load_case("drain");
    renumber();
    damaged[0] = u_pkt.damaged_lane0;
    damaged[1] = u_pkt.damaged_lane1;
    play(0, 1);
    if (u_pkt.damaged_lane0 == damaged[0] || u_pkt.damaged_lane1 == damaged[1])
      fail("drain frame 0 without a damaged flag on each lane");
    // Both lanes lost words after the last STATUS clear, so both bits
    // stay set until a write clears them.
    reg_check(STATUS, 32'h3, 32'h3);

    // The lanes trail their credit by the lost words in line 4 of the
    // second frame, so a pause there must fill the credit with zero words.
    u_pkt.filled_packets = '{0, 0};
    begin_play(1, 2);
    pause_at(1, 4780);
    finish_play();
    $display("drain frame 1: packets with filled words before the last, lane 0 %0d, lane 1 %0d",
             u_pkt.filled_packets[0], u_pkt.filled_packets[1]);
    if (u_pkt.filled_packets[0] == 0 || u_pkt.filled_packets[1] == 0)
      fail("drain frame 1 without filled words before its last packet on each lane");
    settle();

    u_pkt.mode = EXACT;
    load_case("reset");
    renumber();
    play(0, 1);
    settle();

    run_lane_fill("starved", 1, 0, 0);
    run_lane_fill("skewed", 0, 300, 100);
  endtask

  // Core reset in the middle of a frame, then a STATUS read in the first
  // clk_axi cycle after release
  task automatic run_reset_core();
    logic [31:0] value;
    logic [1:0]  response;

    load_case("reset");
    if (frame_count < 2)
      fail("reset case needs two frames");
    held_frame = 1;
    begin_play(0, frame_count);
    while (u_pix0.accepted < (frame_pair[1] - frame_pair[0]) / 2 || u_pkt.received == 0)
      core_step();

    // reset in mid-traffic
    axi_step();
    core_reset_assert();
    u_pkt.expect_range(frame_beat[1], frame_beat[1]);
    u_axi.read_now(STATUS, value, response);
    if (response != SLVERR || value != 0)
      fail($sformatf("STATUS read in core reset: response %0d data 0x%08h", response, value));
    u_axi.write_now(STATUS, 32'h3, 4'hF, response);
    if (response != SLVERR)
      fail($sformatf("STATUS write in core reset: response %0d", response));
    u_axi.read_now(FRAMES, value, response);
    if (response != SLVERR || value != 0)
      fail($sformatf("FRAMES read in core reset: response %0d data 0x%08h", response, value));
    axi_step();
    core_reset_release();
    u_axi.read_now(STATUS, value, response);
    if (!core_blocked(u_axi.read_accept_time))
      fail("STATUS read not taken in the first clk_axi cycle after release");
    if (response != SLVERR || value != 0)
      fail($sformatf("STATUS read in the first cycle after release: response %0d data 0x%08h",
                     response, value));
    core_check_reset();
    reg_check(STATUS, 32'h0);

    // next frame, numbered from 0
    renumber();
    u_pkt.expect_range(frame_beat[1], frame_beat[frame_count]);
    kick(20000 + 8 * pair_count + 4 * beat_count);
    held_frame = -1;
    finish_play();
    settle();

    bypass_reset_trial();
    settle();
  endtask

  // Core reset while the bypass packer holds part of a lane word. Both
  // streams of a bypass frame of two 25-pair lines at BPP 12 are held
  // after BYPASS_HELD_PAIRS pairs, so that once the pipeline has drained
  // each packer holds 7 * 60 - 6 * 64 = 36 bits of its line, and the core
  // reset follows. The same frame is then played whole, and its lane
  // words must carry none of the bits held before the reset.
  task automatic bypass_reset_trial();
    frame_pair[0] = 0;
    frame_beat[0] = 0;
    build_frame(0, 0, 12, 25, 2);
    frame_count = 1;
    renumber();
    begin_play(0, 1);
    u_pix0.hold_pair = BYPASS_HELD_PAIRS;
    u_pix1.hold_pair = BYPASS_HELD_PAIRS;
    while (u_pix0.next_pair < BYPASS_HELD_PAIRS || u_pix1.next_pair < BYPASS_HELD_PAIRS)
      core_step();
    core_edges(PAUSE_CYCLES);
    if (u_pix0.accepted != BYPASS_HELD_PAIRS || u_pix1.accepted != BYPASS_HELD_PAIRS)
      fail($sformatf("bypass frame held with %0d and %0d pairs taken, %0d expected",
                     u_pix0.accepted, u_pix1.accepted, BYPASS_HELD_PAIRS));

    core_step();
    u_pkt.expect_range(u_pkt.next_beat, u_pkt.next_beat);
    core_reset_pulse(4 * period);
    $display("bypass frame: core reset with %0d pairs of each line taken, %0d beats received",
             BYPASS_HELD_PAIRS, u_pkt.received);
    u_pix0.hold_pair = -1;
    u_pix1.hold_pair = -1;
    while (!(u_pix0.done() && u_pix1.done()))
      core_step();
    finish_play();
    core_check_reset();

    renumber();
    play(0, 1);
  endtask

  // AXI reset during a frame, with an access presented at release
  task automatic run_reset_axi();
    logic [31:0] value;
    logic [1:0]  first_response;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    realtime     released;

    load_case("reset");
    reg_write(IDLE, 32'h1234);
    held_frame = 1;
    begin_play(0, frame_count);
    while (u_pix0.accepted < (frame_pair[1] - frame_pair[0]) / 3)
      core_step();

    // reset during a write, which it ends, and an access at release
    fork
      u_axi.write(RATE, 32'd9, 4'hF, first_response);
      begin
        @(posedge axi_awvalid);
        @(posedge clk_axi);
        #(skew);
        axi_reset_pulse(3 * 2 * period);
        if (!u_axi.write_aborted || u_axi.write_busy)
          fail("write not ended by the AXI reset");
        released = $realtime;
        fork
          u_axi.write_now(IDLE, 32'h0000_00C8, 4'hF, write_response);
          u_axi.read_now(CTRL, value, read_response);
        join
      end
    join
    if (u_axi.write_accept_time < released + 2 * 2 * period || u_axi.read_accept_time < released + 2 * 2 * period)
      fail("access accepted within two clk_axi cycles of the AXI reset release");
    if (write_response != OKAY || read_response != OKAY)
      fail($sformatf("responses %0d and %0d after the AXI reset", write_response, read_response));
    if (value != 32'h2)
      fail($sformatf("CTRL reads 0x%08h after the AXI reset", value));
    reg_check(IDLE, 32'h0000_00C8);
    shadow_check_reset();

    // the frame in progress finishes, then the next ones
    held_frame = -1;
    finish_play();
    settle();

    scan_reset_trial();
    renumber();
    play(0, 1);
    settle();

    run_idle_reset();
    run_start_reset();
  endtask

  // In scan mode the reset ports act on the registers with no
  // synchronizer, so the release shows at the first edge. The reset window
  // checks of normal operation are suspended meanwhile.
  task automatic scan_reset_trial();
    logic [31:0] value;
    logic [1:0]  response;

    judge_axi  = 1'b0;
    judge_core = 1'b0;
    axi_step();
    scan_mode = 1'b1;
    axi_step();

    axi_reset_pulse(2 * 2 * period);
    axi_step();
    if (!(axi_awready && axi_wready && axi_arready))
      fail("AXI ready low at the first clk_axi edge after an AXI reset in scan mode");

    axi_step();
    core_reset_pulse(4 * period);
    u_axi.read_now(STATUS, value, response);
    if (response != OKAY)
      fail($sformatf("STATUS read at the core reset release in scan mode: response %0d", response));

    axi_step();
    scan_mode = 1'b0;
    core_edges(4);
    judge_axi  = 1'b1;
    judge_core = 1'b1;
    shadow_check_reset();
    core_check_reset();
  endtask

  // Resets at their minimum lengths from random points of a frame
  task automatic reset_trial(input int kind, input int frame);
    int      length_ps;
    int      wait_pairs;
    realtime released;

    renumber();
    u_pix0.gap_percent = 10;
    u_pix1.gap_percent = 10;
    begin_play(frame, frame + 1);
    wait_pairs = $urandom_range((frame_pair[frame + 1] - frame_pair[frame]) * 3 / 4);
    while (u_pix0.frames_started == 0 || u_pix1.frames_started == 0 || u_pix0.accepted < wait_pairs)
      core_step();
    if (u_pix0.done() || u_pix1.done()) begin
      finish_play();
      return;
    end

    // random phase against both clocks
    @(posedge clk_core);
    #($urandom_range(period_ps - 1, 1) / 1000.0);
    length_ps = 4 * period_ps;
    if (kind != 1)
      u_pkt.expect_range(u_pkt.next_beat, u_pkt.next_beat);
    fork
      if (kind != 1)
        core_reset_pulse(length_ps / 1000.0);
      if (kind != 0)
        axi_reset_pulse(length_ps / 1000.0);
    join
    released = $realtime;
    $display("trial of kind %0d (core, AXI, both) released at %0t", kind, released);

    while (!(u_pix0.done() && u_pix1.done()))
      core_step();
    finish_play();
    if (kind != 1)
      core_check_reset();
    if (kind != 0)
      shadow_check_reset();
    if (kind == 2)
      reg_check(IDLE, 32'd256);

    // the same frame again, whole
    u_pix0.gap_percent = 0;
    u_pix1.gap_percent = 0;
    renumber();
    play(frame, frame + 1);
  endtask

  // Core reset across a STATUS write, at each clk_core offset. The write is
  // taken at the clk_axi edge eight clk_core cycles from the reference edge.
  task automatic status_write_trial(input int offset);
    logic [1:0] response;
    realtime    start;
    realtime    accept;
    bit         blocked;

    @(posedge clk_axi);
    start  = $realtime;
    accept = start + 8 * period;
    fork
      begin
        #(6 * period + skew);
        u_axi.write_now(STATUS, 32'h3, 4'hF, response);
      end
      begin
        #((8 + offset) * period + skew);
        core_reset_pulse(4 * period);
      end
    join
    if (!same_time(u_axi.write_accept_time, accept))
      fail($sformatf("STATUS write at offset %0d taken at %0t, expected %0t",
                     offset, u_axi.write_accept_time, accept));
    blocked = core_blocked(accept);
    if (response != (blocked ? SLVERR : OKAY))
      fail($sformatf("STATUS write with core reset at offset %0d: response %0d", offset, response));
    core_edges(4);
    core_check_reset();
  endtask

  // AXI reset across a CTRL write, at each clk_core offset
  task automatic ctrl_write_trial(input int offset);
    logic [1:0] response;
    realtime    start;
    realtime    reset_start;
    realtime    reset_end;

    @(posedge clk_axi);
    start       = $realtime;
    reset_start = start + (8 + offset) * period + skew;
    reset_end   = reset_start + 4 * period;
    fork
      begin
        #(6 * period + skew);
        u_axi.write_now(CTRL, 32'h1, 4'hF, response);
      end
      begin
        #((8 + offset) * period + skew);
        axi_reset_pulse(4 * period);
      end
    join
    @(posedge clk_axi);
    #(skew);
    while (u_axi.write_busy)
      axi_step();
    if (!u_axi.write_aborted && u_axi.write_accept_time > reset_start && u_axi.write_accept_time < reset_end + 4 * period)
      fail($sformatf("CTRL write at offset %0d taken during the AXI reset", offset));
    axi_step();
    axi_step();
    axi_step();
    if (!u_axi.write_aborted && u_axi.write_accept_time > reset_end) begin
      if (response != OKAY)
        fail($sformatf("CTRL write after the AXI reset at offset %0d: response %0d", offset, response));
      reg_check(CTRL, 32'h1);
    end
    else
      reg_check(CTRL, 32'h2);
    reg_check(RATE, 32'd12);
  endtask

  // Core reset at each clk_core offset from the cycle in which both
  // start-of-frame pairs are first presented, across the transfer of the
  // shadow settings into the frame
  task automatic frame_start_trial(input int offset);
    bit taken;

    u_pix0.gap_percent = 0;
    u_pix1.gap_percent = 0;
    renumber();
    begin_play(0, 1);
    while (!(pix0_valid && pix0_sof && pix1_valid && pix1_sof))
      core_step();
    #(offset * period);
    taken = u_pix0.frames_started > 0;
    if (taken)
      u_pkt.expect_range(u_pkt.next_beat, u_pkt.next_beat);
    core_reset_pulse(4 * period);
    if (taken)
      $display("frame start, core reset %0d cycles on: pair 0 taken before it", offset);
    else
      $display("frame start, core reset %0d cycles on: pair 0 still held", offset);
    renumber();
    if (taken) begin
      finish_play();
      core_check_reset();
      renumber();
      play(0, 1);
    end
    else
      finish_play();
  endtask

  task automatic run_reset_min();
    load_case("short");
    renumber();

    // random start states
    for (int trial = 0; trial < 9; trial++)
      reset_trial(trial % 3, trial % frame_count);

    // each clk_core cycle of a transfer between the clocks
    for (int offset = 0; offset < 8; offset++)
      frame_start_trial(offset);
    for (int offset = -7; offset <= 2; offset++) begin
      status_write_trial(offset);
      renumber();
      play(0, 1);
    end
    for (int offset = -7; offset <= 2; offset++) begin
      ctrl_write_trial(offset);
      renumber();
      play(0, 1);
    end

    renumber();
    play(0, frame_count);
    settle();
  endtask

  // Register file seen from the AXI port
  task automatic run_registers();
    logic [11:0] address [8];
    logic [31:0] reset_value [8];
    logic [31:0] mask [8];
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] pattern;
    logic [31:0] merged;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [11:0] unmapped;
    logic [31:0] snapshot [8];

    address     = '{ID, CTRL, RATE, LINE, FRAME, IDLE, STATUS, FRAMES};
    reset_value = '{ID_VALUE, 32'h2, 32'd12, 32'd960, 32'd2160, 32'd256, 32'h0, 32'h0};
    mask        = '{32'h0, 32'h3, 32'hF, 32'h3FF, 32'hFFF, 32'hFFFF, 32'h0, 32'h0};

    // reset values, with responses held until ready
    u_axi.response_delay = 3;
    foreach (address[i])
      reg_check(address[i], reset_value[i]);
    foreach (address[i])
      reg_write(address[i], address[i] == STATUS ? 32'h0 : reset_value[i]);
    u_axi.response_delay = 0;

    // writable bits
    for (int i = 0; i < 8; i++) begin
      for (int trial = 0; trial < 4; trial++) begin
        pattern = trial == 0 ? 32'hFFFF_FFFF : trial == 1 ? 32'h0 : $urandom();
        reg_read(address[i], previous);
        reg_write(address[i], pattern);
        if (address[i] == STATUS || address[i] == FRAMES || address[i] == ID)
          reg_check(address[i], previous);
        else
          reg_check(address[i], pattern & mask[i]);
      end
    end

    // byte lanes
    for (int i = 1; i < 6; i++)
      for (int lane = 0; lane < 4; lane++) begin
        pattern = $urandom();
        reg_read(address[i], previous);
        reg_write(address[i], pattern, 4'(1 << lane));
        merged = previous;
        merged[8 * lane +: 8] = pattern[8 * lane +: 8];
        reg_check(address[i], merged & mask[i]);
      end

    // low address bits ignored
    reg_write(LINE | 12'h1, 32'd321);
    reg_check(LINE | 12'h2, 32'd321);
    reg_check(LINE, 32'd321);

    // unmapped addresses, some of them aliases of registers in upper bits
    foreach (address[i])
      reg_read(address[i], snapshot[i]);
    for (int i = 0; i < 24; i++) begin
      if (i < 8)
        unmapped = 12'h020 + 12'(4 * i);
      else if (i < 16)
        unmapped = address[i - 8] | (i[0] ? 12'h800 : 12'h400) | (i[1] ? 12'h020 : 12'h100);
      else
        unmapped = 12'h020 + (12'($urandom_range(12'hFDF)) & 12'hFFC);
      reg_write(unmapped, 32'hFFFF_FFFF);
      reg_check(unmapped, 32'h0);
    end
    foreach (address[i])
      reg_check(address[i], snapshot[i]);

    // a read and a write taken in the same cycle return the old value
    for (int i = 1; i < 6; i++) begin
      reg_read(address[i], previous);
      pattern = $urandom() & mask[i];
      @(posedge clk_axi);
      #(skew);
      fork
        u_axi.write_now(address[i], pattern, 4'hF, write_response);
        u_axi.read_now(address[i], value, read_response);
      join
      if (!same_time(u_axi.write_accept_time, u_axi.read_accept_time))
        fail("read and write not taken in the same cycle");
      if (write_response != OKAY || read_response != OKAY)
        fail($sformatf("responses %0d and %0d to a read beside a write", write_response, read_response));
      if (value != previous)
        fail($sformatf("read beside a write of 0x%03h returns 0x%08h, expected 0x%08h", address[i], value, previous));
      reg_check(address[i], pattern);
    end

    // a read taken at the next clk_axi edge returns the new value
    for (int i = 1; i < 6; i++) begin
      reg_read(address[i], previous);
      pattern = ~previous & mask[i];
      axi_step();
      fork
        u_axi.write_now(address[i], pattern, 4'hF, write_response);
        begin
          axi_step();
          u_axi.read_now(address[i], value, read_response);
        end
      join
      if (!same_time(u_axi.read_accept_time, u_axi.write_accept_time + 2 * period))
        fail("read not taken at the clk_axi edge after the write");
      if (write_response != OKAY || read_response != OKAY)
        fail($sformatf("responses %0d and %0d to a read after a write", write_response, read_response));
      if (value != pattern)
        fail($sformatf("read after a write of 0x%03h returns 0x%08h, expected 0x%08h", address[i], value, pattern));
    end

    // settings out of range, seen in the headers of short frames
    reg_write(IDLE, 32'd256);
    frame_pair[0] = 0;
    frame_beat[0] = 0;
    build_frame(0, 1, 3, 6, 3);
    build_frame(1, 0, 15, 1023, 0);
    build_frame(2, 1, 7, 0, 1);
    build_frame(3, 0, 13, 5, 2);
    build_frame(4, 1, 0, 961, 2);
    frame_count = 5;
    renumber();
    for (int frame = 0; frame < frame_count; frame++) begin
      u_pkt.mode = setting(frame, 0) ? SHAPE : EXACT;
      play(frame, frame + 1);
    end
    settle();

    // address and data presented apart
    for (int lead = 1; lead <= 3; lead++)
      for (int first = 0; first < 2; first++) begin
        pattern = $urandom() & mask[5];
        u_axi.write_split(IDLE, pattern, !first[0], lead, write_response);
        if (write_response != OKAY)
          fail($sformatf("split write: response %0d", write_response));
        reg_check(IDLE, pattern);
      end
  endtask

  // One lane overflows and then runs dry while the other codes a stream
  // that fits. Only the dry lane may take zero words, the beats must keep
  // the credit's pace, and the other lane must carry its stream whole.
  task automatic run_lane_fill(input string name, input int fitting, input int gap_period,
                               input int gap_length);
    logic [31:0] status;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    int          flagged [2];

    core_step();
    core_reset_pulse(6 * period);
    core_edges(4);
    u_pkt.expect_range(0, 0);
    u_pkt.mode          = SHAPE;
    u_pkt.ready_percent = 100;
    u_pix0.gap_percent  = 0;
    u_pix1.gap_percent  = 0;
    u_pix0.gap_period   = gap_period;
    u_pix0.gap_length   = gap_length;
    u_pix1.gap_period   = 0;
    load_case(name);
    renumber();
    flagged      = '{u_pkt.damaged_lane0, u_pkt.damaged_lane1};
    largest_lead = '{0, 0};
    u_pkt.check_lane(fitting, frame_beat[0], frame_beat[1]);
    lag_judged = 1'b1;
    play(0, 1);
    lag_judged = 1'b0;
    u_pkt.lane_verdict();
    u_pix0.gap_period = 0;
    u_pix1.gap_period = 0;

    core_edges(20);
    reg_read(STATUS, status);
    flagged[0] = u_pkt.damaged_lane0 - flagged[0];
    flagged[1] = u_pkt.damaged_lane1 - flagged[1];
    $display("%s: damaged trailers lane 0 %0d, lane 1 %0d, STATUS 0x%08h, largest lead of pix1 %0d pairs",
             name, flagged[0], flagged[1], status, largest_lead[1]);
    if (flagged[1 - fitting] == 0)
      fail($sformatf("%s: no damaged flag on lane %0d", name, 1 - fitting));
    if (status[fitting] || !status[1 - fitting])
      fail($sformatf("%s: STATUS 0x%08h, OVF%0d expected alone", name, status, 1 - fitting));

    // clear seen by a read at the next clk_axi edge
    axi_step();
    fork
      u_axi.write_now(STATUS, 32'h1 << (1 - fitting), 4'hF, write_response);
      begin
        axi_step();
        u_axi.read_now(STATUS, status, read_response);
      end
    join
    if (!same_time(u_axi.read_accept_time, u_axi.write_accept_time + 2 * period))
      fail($sformatf("%s: STATUS read not taken at the clk_axi edge after the clear", name));
    if (write_response != OKAY || read_response != OKAY)
      fail($sformatf("%s: responses %0d and %0d to a STATUS read after a clear", name, write_response, read_response));
    if (status[OVF1:OVF0] != 2'b00)
      fail($sformatf("%s: STATUS 0x%08h at the clk_axi edge after OVF%0d was cleared", name, status, 1 - fitting));
    reg_check(STATUS, 32'h0, 32'h3);
    settle();
  endtask

  // Link stalls long enough for both rate buffers to overflow: on the last
  // payload beat of packet 2, on the trailer of packet 8, and on the header
  // of a packet with no payload beat. The words lost in each stall belong
  // to the first trailer presented after it began. Each frame runs on long
  // enough for the link to catch up before its last packet, which must hold
  // the last coded word. Lines of one pair come at one every four cycles,
  // within the link's rate.
  task automatic run_trailer_stall();
    logic [31:0] status;

    core_step();
    core_reset_pulse(6 * period);
    core_edges(4);
    u_pkt.expect_range(0, 0);
    u_pkt.mode          = SHAPE;
    u_pkt.ready_percent = 100;
    frame_pair[0] = 0;
    frame_beat[0] = 0;
    build_frame(0, 1, 12, 960, 16);
    build_frame(1, 1, 8, 1, 4000);
    frame_count = 2;
    renumber();

    u_pkt.add_stall(STALL_LAST_PAYLOAD, 2, 2500);
    u_pkt.add_stall(STALL_TRAILER, 8, 2500);
    play(0, 1);
    if (u_pkt.stall_next != 2)
      fail("frame 0 ended before both link stalls");
    $display("trailer damaged flags after the stalls: packet 2 %b, packet 9 %b",
             u_pkt.line_damage[2], u_pkt.line_damage[9]);
    if (u_pkt.line_damage[2] != 2'b11)
      fail($sformatf("trailer of packet 2 flags %b, words of both lanes were lost while its last payload beat waited",
                     u_pkt.line_damage[2]));
    if (u_pkt.line_damage[9] != 2'b11)
      fail($sformatf("trailer of packet 9 flags %b, words of both lanes were lost while the trailer of packet 8 waited",
                     u_pkt.line_damage[9]));

    u_pkt.add_stall(STALL_HEADER, 40, 6000);
    u_pix0.gap_period = 4;
    u_pix0.gap_length = 3;
    u_pix1.gap_period = 4;
    u_pix1.gap_length = 3;
    play(1, 2);
    u_pix0.gap_period = 0;
    u_pix1.gap_period = 0;
    if (u_pkt.stall_next != 3)
      fail("frame 1 ended before its link stall");
    $display("trailer damaged flags after the stall on a header: packet 40 %b", u_pkt.line_damage[40]);
    if (u_pkt.line_damage[40] != 2'b11)
      fail($sformatf("trailer of packet 40 flags %b, words of both lanes were lost while its header waited",
                     u_pkt.line_damage[40]));
    u_pkt.stalls     = 0;
    u_pkt.stall_next = 0;

    core_edges(20);
    reg_read(STATUS, status);
    if (status[OVF1:OVF0] != 2'b11)
      fail($sformatf("STATUS 0x%08h after the stalls, OVF0 and OVF1 expected", status));
    reg_write(STATUS, 32'h3);
    settle();
  endtask

  // A bypass frame with IDLE written once or twice, and an AXI reset of two
  // clk_axi cycles a given number of cycles after the last trailer, or the
  // same wait without it. CLKON is read shortly before, and then polled
  // from the end of the reset. Cycles are counted from the last trailer.
  task automatic idle_trial(input int idle, input int writes, input int reset_at, input bit pulse,
                            output bit on_before, output longint stopped, output longint released);
    logic [31:0] status;
    longint      trailer;

    core_step();
    fork
      core_reset_pulse(6 * period);
      axi_reset_pulse(6 * period);
    join
    core_edges(4);
    u_pkt.expect_range(0, 0);
    u_pkt.mode = EXACT;
    renumber();
    repeat (writes)
      reg_write(IDLE, 32'(idle));
    play(0, 1);
    trailer = u_pkt.last_beat_cycle;

    while (core_cycle < trailer + reset_at - 16)
      core_step();
    reg_read(STATUS, status);
    on_before = status[CLKON];
    while (core_cycle < trailer + reset_at)
      core_step();
    if (pulse)
      axi_reset_pulse(4 * period);
    else begin
      #(4 * period);

      // same first read as after the reset window
      repeat (3)
        @(posedge clk_axi);
      #(skew);
    end
    released = core_cycle - trailer;

    kick(20000);
    stopped = -1;
    while (stopped < 0) begin
      reg_read(STATUS, status);
      if (!status[CLKON])
        stopped = cycle_at(u_axi.read_accept_time) - trailer;
      else if (core_cycle > trailer + 4000)
        fail($sformatf("CLKON never fell, IDLE %0d written %0d times", idle, writes));
    end
    if (status[RUN])
      fail("RUN set with the clocks stopped");
    settle();
  endtask

  // An AXI reset sets IDLE to 256 and is no write of IDLE, so the idle
  // count runs on through it. The clocks must stop when the count reaches
  // 256, at once where it has passed 256, and stay stopped where they are.
  task automatic run_idle_reset();
    bit     on_before;
    longint stopped;
    longint released;
    longint reference;
    longint watch_end;
    logic [31:0] status;

    frame_pair[0] = 0;
    frame_beat[0] = 0;
    build_frame(0, 0, 12, 25, 4);
    frame_count = 1;

    idle_trial(256, 1, 40, 1'b0, on_before, reference, released);
    $display("IDLE 256 and no AXI reset: clocks stopped %0d cycles after the last trailer", reference);

    for (int writes = 1; writes <= 2; writes++) begin
      idle_trial(100, writes, 40, 1'b1, on_before, stopped, released);
      $display("IDLE 100 written %0d times, AXI reset 40 cycles after the last trailer: clocks stopped after %0d cycles",
               writes, stopped);
      if (stopped < reference - 8 || stopped > reference + 8)
        fail($sformatf("clocks stopped %0d cycles after the last trailer with an AXI reset at 40 and IDLE 100 written %0d times, %0d with IDLE 256 and no reset",
                       stopped, writes, reference));

      idle_trial(300, writes, 280, 1'b1, on_before, stopped, released);
      $display("IDLE 300 written %0d times, AXI reset 280 cycles after the last trailer: clocks stopped after %0d cycles",
               writes, stopped);
      if (!on_before)
        fail("clocks stopped before the AXI reset with IDLE 300");
      if (stopped > released + STOP_CYCLES)
        fail($sformatf("clocks stopped %0d cycles after the AXI reset ended, the idle count had passed 256 (IDLE 300 written %0d times)",
                       stopped - released, writes));

      idle_trial(20, writes, 60, 1'b1, on_before, stopped, released);
      if (on_before)
        fail("clocks still running 44 cycles after the last trailer with IDLE 20");
      if (stopped > released + STOP_CYCLES)
        fail($sformatf("clocks running %0d cycles after an AXI reset that came with the clocks stopped (IDLE 20 written %0d times)",
                       stopped - released, writes));
      kick(5000);
      watch_end = core_cycle + 300;
      while (core_cycle < watch_end) begin
        reg_read(STATUS, status);
        if (status[CLKON])
          fail($sformatf("clocks restarted after an AXI reset with the clocks stopped (IDLE 20 written %0d times)", writes));
      end
    end
  endtask

  // Both resets, then frame 0 enabled with its start-of-frame pairs held
  // back until frames_allowed
  task automatic arm_frame();
    core_step();
    fork
      core_reset_pulse(6 * period);
      axi_reset_pulse(6 * period);
    join
    core_edges(4);
    u_pkt.expect_range(0, 0);
    u_pkt.mode = EXACT;
    renumber();
    u_pix0.start(frame_pair[0], frame_pair[1]);
    u_pix1.start(frame_pair[0], frame_pair[1]);
    u_pkt.expect_range(frame_beat[0], frame_beat[1]);
    skew_judged = 1'b1;
    kick(20000);
    configure(0);
  endtask

  // AXI reset asserted a quarter period after clk_core edge C, which is
  // phase edges after a clk_axi edge. Both start-of-frame pairs are
  // presented offset edges after C, so E = C + offset + 1. With
  // phase + offset below 2, E + 1 comes before the second clk_axi edge
  // after the assertion, and the frame must start with the settings from
  // before the reset.
  task automatic axi_reset_start_trial(input int phase, input int offset);
    logic [31:0] frames;
    longint      presented;

    arm_frame();
    @(posedge clk_axi);
    repeat (phase)
      @(posedge clk_core);
    fork
      begin
        repeat (offset)
          @(posedge clk_core);
        u_pix0.frames_allowed = 1;
        u_pix1.frames_allowed = 1;
        #(skew / 2);
        presented = u_pix0.cycle;
      end
      begin
        #(skew);
        axi_reset_pulse(4 * period);
      end
    join

    reg_read(FRAMES, frames);
    if (frames != 1)
      fail($sformatf("FRAMES reads %0d after start-of-frame pairs presented %0d cycles after an AXI reset asserted %0d cycles after a clk_axi edge, 1 expected",
                     frames, offset, phase));
    shadow_check_reset();
    reg_check(IDLE, 32'd256);
    if (u_pix0.first_of_frame[0] != presented + 3 || u_pix1.first_of_frame[0] != presented + 3)
      fail($sformatf("pair 0 taken at E + %0d and E + %0d across an AXI reset, E + 2 expected",
                     u_pix0.first_of_frame[0] - presented - 1, u_pix1.first_of_frame[0] - presented - 1));
    finish_play();
    $display("AXI reset %0d cycles after a clk_axi edge, start-of-frame pairs %0d cycles after it: frame taken with the settings before the reset",
             phase, offset);
    settle();
  endtask

  // In scan mode every register leaves reset at the release, so a frame
  // whose start-of-frame pairs are held through a core reset starts at
  // the first edge after it and must run to its end.
  task automatic scan_start_trial();
    logic [31:0] frames;

    arm_frame();
    judge_axi  = 1'b0;
    judge_core = 1'b0;
    axi_step();
    scan_mode = 1'b1;
    axi_step();
    core_reset_assert();
    u_pix0.frames_allowed = 1;
    u_pix1.frames_allowed = 1;
    #(4 * period);
    core_reset_release();
    skew_judged = 1'b1;
    while (u_pix0.frames_started == 0 || u_pix1.frames_started == 0)
      core_step();

    reg_read(FRAMES, frames);
    if (frames != 1)
      fail($sformatf("FRAMES reads %0d after a frame started at a core reset release in scan mode, 1 expected", frames));
    finish_play();
    axi_step();
    scan_mode = 1'b0;
    core_edges(4);
    judge_axi  = 1'b1;
    judge_core = 1'b1;
    settle();
  endtask

  // Frame starts against resets, each a bypass frame of two 25-pair lines
  // at BPP 9
  task automatic run_start_reset();
    frame_pair[0] = 0;
    frame_beat[0] = 0;
    build_frame(0, 0, 9, 25, 2);
    frame_count = 1;

    axi_reset_start_trial(0, 0);
    axi_reset_start_trial(0, 1);
    axi_reset_start_trial(1, 0);
    scan_start_trial();
  endtask

  // ----------------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------------

  initial begin
    clk_core    = 1'b0;
    clk_axi     = 1'b0;
    rst_core_n  = 1'b1;
    rst_axi_n   = 1'b1;
    scan_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    core_cycle  = 0;
    deadline    = 100000;
    judge_core  = 1'b0;
    judge_axi   = 1'b0;
    core_edges_after_release = 1000;
    axi_edges_after_release  = 1000;
    core_assert_time   = 0;
    core_release_time  = 0;
    frames_since_reset = 0;
    skew_judged        = 1'b0;
    stream_skew        = 0;
    largest_skew       = 0;
    largest_lead       = '{0, 0};
    pace_taken         = '{0, 0};
    pace_both          = 0;
    pace_known         = 1'b0;
    pace_compress      = 1'b0;
    pace_target        = 0;
    pace_pairs         = 0;
    pace_beats         = 0;
    pace_frame         = 0;
    pace_history       = '{default: 0};
    pace_history_frame = '{default: -1};
    pace_slot          = 0;
    lag_both           = 0;
    lag_judged         = 1'b0;
    boundary_frames    = '0;
    held_frame         = -1;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.121;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    period    = period_ps / 1000.0;
    skew      = (period_ps / 4) / 1000.0;
    // The first value after seeding starts the idle AXI bus values
    u_axi.idle_state = $urandom(seed);
    u_pix0.skew = skew;
    u_pix1.skew = skew;
    u_pkt.skew  = skew;
    u_axi.skew  = skew;
    $timeformat(-9, 3, " ns", 0);
    $display("test %s, seed %0d, clk_core %.3f ns, clk_axi %.3f ns", test, seed, period, 2 * period);

    fork
      run_clocks();
    join_none

    // both resets from a state that may be random
    core_step();
    core_reset_assert();
    rst_axi_n = 1'b0;
    core_edges(2);
    judge_core = 1'b1;
    judge_axi  = 1'b1;
    u_axi.judge = 1'b1;
    core_edges(8);
    axi_step();
    core_reset_release();
    rst_axi_n = 1'b1;
    core_edges(4);
    u_pkt.enabled = 1'b1;

    case (test)
      "workload":               run_workload();
      "bypass":                 run_case("bypass");
      "backpressure":           run_backpressure();
      "gaps":                   run_gaps();
      "frames":                 run_frames();
      "flatnoise":              run_case("flatnoise");
      "small_cases":            run_small_cases();
      "overflow":               run_overflow();
      "reset_core":             run_reset_core();
      "reset_axi":              run_reset_axi();
      "reset_min":              run_reset_min();
      "registers":              run_registers();
      "starved":                run_lane_fill("starved", 1, 0, 0);
      "skewed":                 run_lane_fill("skewed", 0, 300, 100);
      "trailer_stall":          run_trailer_stall();
      "idle_reset":             run_idle_reset();
      "start_reset":            run_start_reset();
      default:                  fail({"unknown test ", test});
    endcase

    #1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
