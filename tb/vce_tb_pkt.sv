// ----------------------------------------------------------------------
// vce_tb_pkt.sv
// Packet sink and beat checker
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module vce_tb_pkt #(
  parameter int DEPTH = 1 << 17
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid,
  output logic         ready,
  input  logic [127:0] data,
  input  logic         sop,
  input  logic         eop
);

  localparam int EXACT = 0;
  localparam int SHAPE = 1;

  localparam int STALL_HEADER       = 0;
  localparam int STALL_LAST_PAYLOAD = 1;
  localparam int STALL_TRAILER      = 2;

  // Beats as {sop, eop, data}
  logic [129:0] expect_beats [DEPTH];

  realtime      skew;
  bit           enabled;
  int           mode;
  int           ready_percent;
  int           next_beat;
  int           end_beat;
  int           received;
  bit           renumber;
  int           frame_number;
  int           frame_number_next;
  bit           in_packet;
  bit           last_packet;
  int           payload_count;
  int           expected_payload;
  int           damaged_lane0;
  int           damaged_lane1;
  longint       trailer_cycle;
  longint       damage_since [2];
  int           filled_packets [2];
  int           fill_bits;
  bit           holding;
  logic [129:0] held_beat;
  logic [129:0] beat;
  logic [129:0] wanted;
  longint       cycle;
  longint       last_beat_cycle;
  int           packet_line;
  logic [1:0]   line_damage [4096];

  // one lane compared word by word with its slice's stream
  logic [63:0]  lane_words [DEPTH];
  int           lane_checked;
  int           lane_count;
  int           lane_sent;
  int           lane_fill_model;
  int           lane_fill_seen;

  // link stalls at chosen beats
  int           stall_kind [4];
  int           stall_line [4];
  int           stall_length [4];
  int           stalls;
  int           stall_next;
  int           stall_left;

  initial begin
    ready             = 1'b0;
    enabled           = 1'b0;
    mode              = EXACT;
    ready_percent     = 100;
    next_beat         = 0;
    end_beat          = 0;
    received          = 0;
    renumber          = 1'b0;
    frame_number      = 0;
    frame_number_next = 0;
    in_packet         = 1'b0;
    last_packet       = 1'b0;
    payload_count     = 0;
    expected_payload  = 0;
    damaged_lane0     = 0;
    damaged_lane1     = 0;
    trailer_cycle     = 0;
    damage_since      = '{0, 0};
    filled_packets    = '{0, 0};
    fill_bits         = 0;
    holding           = 1'b0;
    held_beat         = '0;
    cycle             = 0;
    last_beat_cycle   = 0;
    packet_line       = 0;
    lane_checked      = -1;
    lane_count        = 0;
    lane_sent         = 0;
    lane_fill_model   = 0;
    lane_fill_seen    = 0;
    stalls            = 0;
    stall_next        = 0;
    stall_left        = 0;

    forever begin
      @(posedge clk);
      cycle++;
      beat = {sop, eop, data};

      // valid and beat held while waiting
      if (enabled && holding && (!valid || beat != held_beat))
        fail(received, "beat changed or withdrawn before pkt_ready");
      holding   = enabled && valid && !ready;
      held_beat = beat;

      if (enabled && valid && ready) begin
        take(beat);
        received++;
        last_beat_cycle = cycle;
      end

      #(skew);
      if (stall_left == 0 && stall_next < stalls && stall_point()) begin
        stall_left = stall_length[stall_next];
        stall_next++;
      end
      if (stall_left > 0) begin
        stall_left--;
        ready = 1'b0;
      end
      else
        ready = enabled && (ready_percent >= 100 || $urandom_range(99) < ready_percent);
    end
  end

  // The beat now presented is the next stall point
  function automatic bit stall_point();
    if (!valid)
      return 1'b0;
    case (stall_kind[stall_next])
      STALL_HEADER:       return sop && data[15:0] == 16'(stall_line[stall_next]);
      STALL_TRAILER:      return eop && data[15:0] == 16'(stall_line[stall_next]);
      STALL_LAST_PAYLOAD: return !sop && !eop && in_packet && packet_line == stall_line[stall_next] &&
                                 payload_count == expected_payload - 1;
      default:            return 1'b0;
    endcase
  endfunction

  function automatic void add_stall(input int kind, input int line, input int length);
    stall_kind[stalls]   = kind;
    stall_line[stalls]   = line;
    stall_length[stalls] = length;
    stalls++;
  endfunction

  always @(negedge rst_n)
    holding = 1'b0;

  task automatic fail(input int index, input string message);
    $display("BENCH FAIL packet beat %0d: %s at %0t", index, message, $realtime);
    $finish;
  endtask

  // Expected beat with the frame number applied
  function automatic logic [129:0] expected(input int index);
    logic [129:0] value;

    value = expect_beats[index];
    if (value[129] && renumber) begin
      if (value[33]) begin
        frame_number      = frame_number_next;
        frame_number_next = frame_number_next + 1;
      end
      value[31:16] = frame_number[15:0];
    end
    return value;
  endfunction

  function automatic string field_name(input logic [129:0] want, input logic [129:0] got);
    logic [129:0] diff;

    diff = want ^ got;
    if (diff[129]) return "sop";
    if (diff[128]) return "eop";
    if (want[129]) begin
      if (diff[15:0] != 0)  return "header line";
      if (diff[31:16] != 0) return "header frame";
      if (diff[32])         return "header mode";
      if (diff[33])         return "header first line";
      if (diff[34])         return "header last line";
      if (diff[39:36] != 0) return "header BPP";
      if (diff[49:40] != 0) return "header W";
      if (diff[63:52] != 0) return "header H";
      return "header reserved bits";
    end
    if (want[128]) begin
      if (diff[15:0] != 0)  return "trailer line";
      if (diff[31:16] != 0) return "trailer payload beats";
      if (diff[47:32] != 0) return "trailer lane 0 fill bits";
      if (diff[63:48] != 0) return "trailer lane 1 fill bits";
      if (diff[64])         return "trailer lane 0 damaged";
      if (diff[65])         return "trailer lane 1 damaged";
      return "trailer reserved bits";
    end
    if (diff[63:0] != 0) return "payload lane 0";
    return "payload lane 1";
  endfunction

  function automatic string show(input logic [129:0] value);
    return $sformatf("sop %0b eop %0b data %032h", value[129], value[128], value[127:0]);
  endfunction

  // One accepted beat
  task automatic take(input logic [129:0] got);
    if (next_beat >= end_beat)
      fail(received, $sformatf("beyond the %0d expected beats: %s", end_beat, show(got)));

    if (got[129] && got[128])
      fail(received, "sop and eop together");
    if (got[129]) begin
      if (in_packet)
        fail(received, "header inside a packet");
      in_packet     = 1'b1;
      payload_count = 0;
      packet_line   = int'(got[15:0]);
    end
    else if (!in_packet)
      fail(received, "beat outside a packet");

    if (mode == EXACT) begin
      wanted = expected(next_beat);
      if (got != wanted)
        fail(received, $sformatf("%s differs (expected beat %0d)\n  expected %s\n  received %s",
                                 field_name(wanted, got), next_beat, show(wanted), show(got)));
      next_beat++;
    end
    else
      take_shape(got);

    if (lane_checked >= 0 && !got[129])
      take_lane(got);

    // a damaged flag covers the words discarded since the previous trailer
    if (got[128]) begin
      line_damage[got[11:0]] = got[65:64];
      if (got[64]) begin
        damaged_lane0++;
        damage_since[0] = trailer_cycle;
      end
      if (got[65]) begin
        damaged_lane1++;
        damage_since[1] = trailer_cycle;
      end
      trailer_cycle = cycle;
      in_packet     = 1'b0;
    end
    else if (!got[129])
      payload_count++;
  endtask

  // Headers exact, payload counted, trailers checked against the count
  task automatic take_shape(input logic [129:0] got);
    if (got[129]) begin
      wanted = expected(next_beat);
      if (got != wanted)
        fail(received, $sformatf("%s differs (expected beat %0d)\n  expected %s\n  received %s",
                                 field_name(wanted, got), next_beat, show(wanted), show(got)));
      last_packet      = wanted[34];
      expected_payload = 0;
      next_beat++;
      while (next_beat < end_beat && !expect_beats[next_beat][128]) begin
        next_beat++;
        expected_payload++;
      end
      return;
    end
    if (!got[128])
      return;

    wanted = expect_beats[next_beat];
    if (got[15:0] != wanted[15:0])
      fail(received, $sformatf("trailer line %0d, expected %0d", got[15:0], wanted[15:0]));
    if (got[31:16] != payload_count)
      fail(received, $sformatf("trailer counts %0d payload beats, packet had %0d", got[31:16], payload_count));
    if (!last_packet && payload_count != expected_payload)
      fail(received, $sformatf("%0d payload beats, expected %0d", payload_count, expected_payload));
    if (got[127:66] != 0)
      fail(received, "trailer reserved bits set");

    // before the last packet a lane is only ever filled by whole zero words
    if (!last_packet)
      for (int lane = 0; lane < 2; lane++) begin
        fill_bits = int'(got[32 + 16 * lane +: 16]);
        if (fill_bits % 64 != 0)
          fail(received, $sformatf("lane %0d has %0d fill bits in a packet before the last", lane, fill_bits));
        if (fill_bits != 0)
          filled_packets[lane]++;
      end
    next_beat++;
  endtask

  // Payload words of the checked lane in order, then zero words once its
  // stream has ended
  task automatic take_lane(input logic [129:0] got);
    logic [63:0] word;
    logic [63:0] want;

    if (got[128]) begin
      lane_fill_seen += int'(got[32 + 16 * lane_checked +: 16]);
      if (got[64 + lane_checked])
        fail(received, $sformatf("lane %0d damaged, although its stream fits the rate buffer", lane_checked));
      return;
    end
    word = got[64 * lane_checked +: 64];
    want = lane_sent < lane_count ? lane_words[lane_sent] : 64'h0;
    if (word != want)
      fail(received, $sformatf("lane %0d word %0d is %016h, its stream has %016h", lane_checked, lane_sent, word, want));
    lane_sent++;
  endtask

  // Lane words of the expected payload beats first .. last - 1
  function automatic void check_lane(input int lane, input int first, input int last);
    lane_checked    = lane;
    lane_count      = 0;
    lane_sent       = 0;
    lane_fill_model = 0;
    lane_fill_seen  = 0;
    for (int i = first; i < last; i++)
      if (expect_beats[i][128])
        lane_fill_model += int'(expect_beats[i][32 + 16 * lane +: 16]);
      else if (!expect_beats[i][129])
        lane_words[lane_count++] = expect_beats[i][64 * lane +: 64];
  endfunction

  // Every coded word sent, and every other bit counted as fill
  task automatic lane_verdict();
    int coded;

    coded = lane_count - lane_fill_model / 64;
    if (lane_sent < coded)
      fail(received, $sformatf("lane %0d sent %0d payload words, its stream has %0d", lane_checked, lane_sent, coded));
    if (lane_fill_seen != lane_fill_model + 64 * (lane_sent - lane_count))
      fail(received, $sformatf("lane %0d counts %0d fill bits in %0d words, its stream leaves %0d",
                               lane_checked, lane_fill_seen, lane_sent, lane_fill_model + 64 * (lane_sent - lane_count)));
    lane_checked = -1;
  endtask

  // Beats first .. last - 1 expected next
  function automatic void expect_range(input int first, input int last);
    next_beat = first;
    end_beat  = last;
    in_packet = 1'b0;
  endfunction

  function automatic bit done();
    return next_beat >= end_beat && !in_packet;
  endfunction

endmodule
