// ----------------------------------------------------------------------
// vce_tb_pix.sv
// Pixel pair source of one slice
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module vce_tb_pix #(
  parameter int DEPTH = 1 << 18
) (
  input  logic        clk,
  output logic        valid,
  input  logic        ready,
  output logic [59:0] data,
  output logic        sol,
  output logic        sof
);

  // Pairs as {sof, sol, data}
  logic [61:0] stim [DEPTH];

  realtime skew;
  int      first_pair;
  int      end_pair;
  int      next_pair;
  int      frames_allowed;
  int      frames_begun;
  int      frames_started;
  int      accepted;
  int      gap_percent;
  int      gap_period;
  int      gap_length;
  int      sof_delay_max;
  int      sof_delay;
  int      hold_pair;
  bit      active;
  bit      taken;
  longint  cycle;
  longint  frame_origin;
  longint  first_accept;
  longint  last_accept;
  longint  first_of_frame [64];
  longint  last_of_frame [64];

  initial begin
    valid          = 1'b0;
    data           = '0;
    sol            = 1'b0;
    sof            = 1'b0;
    first_pair     = 0;
    end_pair       = 0;
    next_pair      = 0;
    frames_allowed = 0;
    frames_begun   = 0;
    frames_started = 0;
    accepted       = 0;
    gap_percent    = 0;
    gap_period     = 0;
    gap_length     = 0;
    sof_delay_max  = 0;
    sof_delay      = -1;
    hold_pair      = -1;
    active         = 1'b0;
    taken          = 1'b0;
    cycle          = 0;
    frame_origin   = 0;
    first_accept   = -1;
    last_accept    = -1;

    forever begin
      @(posedge clk);
      cycle++;
      taken = valid && ready;
      if (taken) begin
        if (sof) begin
          frames_started++;
          frame_origin = cycle;
          if (frames_started <= 64)
            first_of_frame[frames_started - 1] = cycle;
        end
        if (frames_started > 0 && frames_started <= 64)
          last_of_frame[frames_started - 1] = cycle;
        if (first_accept < 0)
          first_accept = cycle;
        last_accept = cycle;
        accepted++;
        next_pair++;
      end
      #(skew);
      if (!valid || taken)
        present();
    end
  end

  // Next pair, gap or nothing
  function automatic void present();
    logic [61:0] pair;

    // Idle cycles of the gaps run carry noise, which the block must ignore.
    valid = 1'b0;
    if (gap_percent > 0) begin
      data = {$urandom(), $urandom()};
      sol  = $urandom_range(1);
      sof  = $urandom_range(1);
    end
    if (!active || next_pair >= end_pair || next_pair == hold_pair)
      return;
    pair = stim[next_pair];
    if (pair[61]) begin
      if (frames_begun >= frames_allowed)
        return;
      if (sof_delay < 0)
        sof_delay = (sof_delay_max > 0) ? $urandom_range(sof_delay_max) : 0;
      if (sof_delay > 0) begin
        sof_delay--;
        return;
      end
      sof_delay = -1;
      frames_begun++;
    end
    else if (gap_percent > 0 && $urandom_range(99) < gap_percent)
      return;
    else if (gap_period > 0 && (cycle - frame_origin) % gap_period < gap_length)
      return;
    valid = 1'b1;
    sof   = pair[61];
    sol   = pair[60];
    data  = pair[59:0];
  endfunction

  // Pairs first .. last - 1, frames gated by frames_allowed
  function automatic void start(input int first, input int last);
    first_pair     = first;
    end_pair       = last;
    next_pair      = first;
    frames_allowed = 0;
    frames_begun   = 0;
    frames_started = 0;
    accepted       = 0;
    first_accept   = -1;
    last_accept    = -1;
    sof_delay      = -1;
    hold_pair      = -1;
    active         = 1'b1;
  endfunction

  function automatic bit done();
    return next_pair >= end_pair;
  endfunction

endmodule
