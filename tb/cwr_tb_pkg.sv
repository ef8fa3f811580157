// ============================================================================
// cwr_tb_pkg.sv : frame sources of the cwr testbench
// ============================================================================

package cwr_tb_pkg;

  import cwr_model_pkg::*;

  // ==========================================================================
  // Frame source of one scheduler port
  // ==========================================================================

  class cwr_source;
    int       port;
    bit       enabled;
    int       budget;
    cwr_frame queue [$];

    // Frame mix
    int       min_length;
    int       max_length;
    int       profiles [$];
    int       tgroups [$];
    bit       alternate;
    int       keep_profile_pct;
    int       idle_max;
    int       long_pct;
    int       error_pct;
    int       drop_pct;
    int       gap_pct;
    int       gap_max;

    int       last_profile;
    int       last_tgroup;

    function new(int port);
      this.port = port;
      enabled = 0;
      budget = -1;
      min_length = 5;
      max_length = 256;
      profiles = '{0};
      tgroups = '{0};
      alternate = 0;
      keep_profile_pct = 0;
      idle_max = 0;
      long_pct = 0;
      error_pct = 0;
      drop_pct = 0;
      gap_pct = 0;
      gap_max = 0;
      last_profile = 0;
      last_tgroup = 0;
    endfunction

    function int pick(int values [$]);
      return values[$urandom_range(values.size() - 1)];
    endfunction

    function bit pending();
      return queue.size() > 0 || (enabled && budget != 0);
    endfunction

    // Next frame to drive, from the queue, else from the mix
    function cwr_frame next(ref int next_id);
      cwr_frame frame;
      int       length;
      int       profile;
      int       tgroup;
      int       beats;
      int       beats_sent;
      int       gap_at;
      int       gap_cycles;
      int       roll;

      if (queue.size() > 0) return queue.pop_front();
      if (!enabled || budget == 0) return null;
      if (budget > 0) budget--;

      // Header
      if ($urandom_range(99) < long_pct) length = $urandom_range(2047, 1400);
      else length = $urandom_range(max_length, min_length);
      if (alternate) begin
        profile = profiles[0];
        foreach (profiles[i]) begin
          if (profiles[i] == last_profile) profile = profiles[(i + 1) % profiles.size()];
        end
      end else if ($urandom_range(99) < keep_profile_pct) begin
        profile = last_profile;
      end else begin
        profile = pick(profiles);
      end
      if ($urandom_range(99) < keep_profile_pct) tgroup = last_tgroup;
      else tgroup = pick(tgroups);

      // Length errors, drops and pauses
      beats = (length + 3) / 4;
      beats_sent = beats;
      gap_at = 0;
      gap_cycles = 0;
      roll = $urandom_range(99);
      if (roll < drop_pct) begin
        length = $urandom_range(4, 0);
        beats_sent = $urandom_range(3, 1);
      end else if (roll < drop_pct + error_pct) begin
        if ($urandom_range(1) == 1 && beats > 1) beats_sent = $urandom_range(beats - 1, 1);
        else beats_sent = beats + $urandom_range(4, 1);
      end else if (roll < drop_pct + error_pct + gap_pct && beats > 1) begin
        gap_at = $urandom_range(beats - 1, 1);
        gap_cycles = $urandom_range(gap_max, 1);
      end
      if (!(profiles.size() > 0)) profile = 0;

      frame = new(next_id, port, length, profile, tgroup);
      next_id++;
      frame.idle_before = (idle_max > 0) ? $urandom_range(idle_max) : 0;
      frame.build(beats_sent, gap_at, gap_cycles);
      if (length >= MIN_LENGTH) begin
        last_profile = profile;
        last_tgroup = tgroup;
      end
      return frame;
    endfunction

    // A frame of a fixed header, driven whole or with the given number of beats
    function cwr_frame make(ref int next_id, input int length, input int profile,
                            input int tgroup, input int gap_at = 0, input int gap_cycles = 0,
                            input int beats_sent = 0);
      cwr_frame frame;
      frame = new(next_id, port, length, profile, tgroup);
      next_id++;
      frame.idle_before = 0;
      frame.build(beats_sent, gap_at, gap_cycles);
      return frame;
    endfunction
  endclass

endpackage
