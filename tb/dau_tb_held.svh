// Held-command check: no command that meets its target is admitted while a late command of another
// die, accepted before it, has been ready for the selection longer than the refill bound.

  // Requirements, Function: "any command already past its target goes ahead of all others". The
  // selection sees a die's next command only once the refill has loaded it; the interface note
  // (Ordering rules) bounds that at 18 x N_DIES cycles from the command being ready: the
  // specification (Per-die lists) starts the refill within 9 x N_DIES - 7 slots of the die wanting
  // one, the die wants within 2 cycles of the stamp or the admission ahead, the loaded command
  // takes part 8 cycles after the start, and the slot edge follows within 2 cycles.
  // A late command L is ready from the latest of: the cycle the block took it (its stamp), the
  // admission of the command ahead of it on its die, when that admission brought its die to the
  // in-flight limit, the completion that brought it below plus the correction's 6 cycles, and the
  // cycle it became late. A completion of a die below its limit does not move L's ready cycle. If a command M accepted after L, of
  // another die and not late, is admitted more than the bound after L became ready, the check fails.
  // Only admissions whose edge is exact count (dsp_ready high since before the admission), and
  // only commands of one time generation and epoch, L with a target far below the epoch.
  localparam int HELD_RING = 4096;
  localparam int HELD_TARGET_MAX = 1 << 20;

  longint rec_seq [RECORDS];                     // acceptance order of commands
  longint rec_prev_admit [RECORDS];              // admission of the command ahead on its die
  longint rec_room [RECORDS];                    // completion edge that brought its die below the limit + 6
  bit rec_exact [RECORDS];                       // the admission edge is exact
  longint accept_seq;
  longint die_last_admit [MAX_DIES];
  int held_ring [HELD_RING];
  longint held_count;
  longint dsp_low_last;                          // last edge with dsp_ready low
  longint held_worst;                            // longest wait seen past a ready late command
  longint held_pairs;

  function automatic int held_bound();
    return 18 * n_dies;
  endfunction

  function automatic void held_reset();
    accept_seq = 0;
    held_count = 0;
    dsp_low_last = 0;
    held_worst = 0;
    held_pairs = 0;
    for (int die = 0; die < MAX_DIES; die++) begin
      die_last_admit[die] = -1000;
    end
  endfunction

  // At acceptance
  function automatic void held_accept(int id);
    rec_seq[id] = accept_seq;
    accept_seq++;
  endfunction

  // Ready cycle that the in-flight limit sets for the next command of a die whose command ahead
  // was admitted at prev_admit: none when the die stayed below the limit after that admission,
  // else the completion edge that brought its commands in flight below the limit, plus 6. The
  // die's earlier commands are those in flight now and those whose completions came after
  // prev_admit (at most the limit, within the ring of the last 4 completion edges).
  function automatic longint held_room(int die, longint prev_admit);
    longint after [$];
    int in_flight_then;
    int index;
    for (int slot = 0; slot < 4; slot++) begin
      if (cpl_edge[die][slot] > prev_admit) begin
        after.push_back(cpl_edge[die][slot]);
      end
    end
    after.sort();
    in_flight_then = flight_count[die] + after.size();
    if (in_flight_then < inflight_limit) begin
      return -1000;
    end
    index = in_flight_then - inflight_limit;
    if (index >= after.size()) begin
      // Admitted with its die at the limit: the in-flight check of the monitor reports it.
      return -1000;
    end
    return after[index] + 6;
  endfunction

  // Cycle range of a record's stamp, from the time model of its generation.
  function automatic longint stamp_cycle(int id, bit upper);
    longint unwrapped;
    int generation;
    generation = rec_gen[id];
    unwrapped = unwrap24(rec_stamp[id], rec_host_cc[id] + 1 - gen_lo[generation]);
    return unwrapped + (upper ? gen_hi[generation] : gen_lo[generation]);
  endfunction

  // At a descriptor's move, after check_descriptor has filled the record.
  function automatic void held_descriptor(int id, int die, longint appear);
    longint ready;
    longint late_from;
    int bound;
    rec_prev_admit[id] = die_last_admit[die];
    die_last_admit[die] = rec_admit[id];
    rec_room[id] = held_room(die, rec_prev_admit[id]);
    rec_exact[id] = dsp_low_last < appear - L_DISPATCH - 2 * DSP_DEPTH;
    held_ring[int'(held_count % HELD_RING)] = id;
    held_count++;
    // This record as L, against every M dispatched before it.
    if (rec_target[id] >= HELD_TARGET_MAX || rec_epoch[id] != epoch_count) begin
      return;
    end
    late_from = stamp_cycle(id, 1'b1) + longint'(rec_target[id]) + 1;
    ready = stamp_cycle(id, 1'b1);
    if (rec_prev_admit[id] > ready) begin
      ready = rec_prev_admit[id];
    end
    if (rec_room[id] > ready) begin
      ready = rec_room[id];
    end
    if (late_from > ready) begin
      ready = late_from;
    end
    bound = held_bound();
    for (longint back = held_count - 2; back >= 0 && back > held_count - HELD_RING; back--) begin
      int other;
      longint admission;
      other = held_ring[int'(back % HELD_RING)];
      admission = rec_admit[other];
      if (admission <= ready) begin
        break;
      end
      if (!rec_exact[other] || rec_seq[other] <= rec_seq[id] || rec_gen[other] != rec_gen[id]
          || rec_epoch[other] != rec_epoch[id] || int'(rec_word[other][123:118]) == die) begin
        continue;
      end
      // M not late at its admission, on the earliest reading of its stamp.
      if (stamp_cycle(other, 1'b0) + longint'(rec_target[other]) < admission) begin
        continue;
      end
      held_pairs++;
      if (admission - ready > held_worst) begin
        held_worst = admission - ready;
      end
      if (admission - ready > bound) begin
        fail($sformatf("late command held: die %0d tag %0d, late and ready for the selection since edge %0d, still held when die %0d tag %0d, accepted after it and not late, was admitted at edge %0d (bound %0d cycles)",
                       die, rec_word[id][117:110], ready, rec_word[other][123:118], rec_word[other][117:110],
                       admission, bound));
        break;
      end
    end
  endfunction

  // Each clk_core edge, after the dispatch monitor
  function automatic void held_edge();
    if (!dsp_ready) begin
      dsp_low_last = cc;
    end
  endfunction

  function automatic void held_report();
    $display("FIGURE late_held_worst %0d", held_worst);
    $display("FIGURE late_held_pairs %0d", held_pairs);
  endfunction
