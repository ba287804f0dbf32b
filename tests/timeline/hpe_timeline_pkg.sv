package hpe_timeline_pkg;

  // STEPS
  // Edges are clk_core edges counted from the edge that accepts beat 0 at the lane's pins.
  typedef enum int {
    STEP_PINS, STEP_SLOT_TAKEN, STEP_INGRESS, STEP_KEY, STEP_HASH, STEP_RECORD, STEP_REQUEST, STEP_RESULT,
    STEP_RESULT_TAKEN, STEP_TUNNEL_REQUEST, STEP_TUNNEL_ENTRY, STEP_DESCRIPTOR, STEP_FIRST_BEAT, STEP_LAST_BEAT,
    STEP_SLOT_FREED, STEPS
  } step_e;

  string step_name[STEPS] = '{
    "beat 0 accepted at the lane's pins",
    "store slot taken as the ingress spare",
    "beat 0 in the ingress beat register",
    "key register complete",
    "hash registers hold the key's hashes",
    "window record queued",
    "lookup request register",
    "lookup result register",
    "result taken by the core side",
    "tunnel request register",
    "tunnel entry register",
    "copy descriptor taken by the rewrite",
    "first beat on tx",
    "last beat on tx",
    "store slot freed"
  };

  // COLLECTION
  bit enabled = 0;
  int skip_windows = 0;             // per lane
  int windows_counted = 0;
  int windows_other = 0;
  int least[STEPS] = '{default: 1 << 30};
  int most[STEPS] = '{default: -(1 << 30)};
  longint total[STEPS] = '{default: 0};
  int copy_beats[int];
  int slot_life[int];
  int round_trip[int];
  int start_gap[int];
  int slots_busy[int];

  function automatic void add_window(longint edges[STEPS], int beats);
    windows_counted++;
    for (int s = 0; s < STEPS; s++) begin
      int edge_count;
      edge_count = int'(edges[s] - edges[STEP_PINS]);
      if (edge_count < least[s])
        least[s] = edge_count;
      if (edge_count > most[s])
        most[s] = edge_count;
      total[s] += edge_count;
    end
    copy_beats[beats]++;
    slot_life[int'(edges[STEP_SLOT_FREED] - edges[STEP_SLOT_TAKEN])]++;
    round_trip[int'(edges[STEP_RESULT] - edges[STEP_REQUEST]) / 2]++;
  endfunction

  function automatic void report();
    $display("TIMELINE %0d windows measured, %0d others", windows_counted, windows_other);
    $display("TIMELINE %-40s %6s %6s %8s", "step", "least", "most", "mean");
    for (int s = 0; s < STEPS; s++)
      $display("TIMELINE %-40s %6d %6d %8.2f", step_name[s], least[s], most[s],
               windows_counted > 0 ? real'(total[s]) / windows_counted : 0.0);
    foreach (copy_beats[n])
      $display("TIMELINE copy of %0d beats: %0d windows", n, copy_beats[n]);
    foreach (round_trip[n])
      $display("TIMELINE lookup of %0d clk_tbl cycles: %0d windows", n, round_trip[n]);
    foreach (slot_life[n])
      $display("TIMELINE slot life of %0d cycles: %0d windows", n, slot_life[n]);
    foreach (start_gap[n])
      $display("TIMELINE %0d cycles between window starts: %0d times", n, start_gap[n]);
    foreach (slots_busy[n])
      $display("TIMELINE %0d slots busy: %0d cycles", n, slots_busy[n]);
  endfunction

endpackage
