Design review
=============

The plan was reviewed twice before RTL, each time by reading it against the requirements and working concrete cases through it. Each finding below was fixed in the plan or the specification; the last column names the test or run that answers it, and the Review section of the specification tracks its state.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A command arriving while a die's refill is in flight takes the free entry, and the refill then overwrites it, losing the command with its tag still held. A link write and a refill read of one next-pointer address in one cycle read undefined data.
     - high
     - Every command enters its die's list and only the refill loads the flops; appends and refill starts fall on opposite edges; a link write is forwarded to a refill read of the same address.
     - bench run ``race``
   * - DR-2
     - ``dsp_ready`` falls while three bank A reads are in flight and the output register and skid buffer hold two words; the third descriptor is lost after its die was charged.
     - high
     - Admission needs a dispatch credit that counts every descriptor in flight plus one readback word.
     - bench run ``backpressure``
   * - DR-3
     - A 3 ms erase is 400,000 cycles; a 16-bit mean in cycles stops at 65,535, so training wraps.
     - high
     - A unit per class (4 cycles for reads, 64 for program and erase); m and p saturate at 2^22 - 1.
     - model tests; bench run ``train``
   * - DR-4
     - A completion's correction and an admission write busy-until in the same cycle and one is lost; with nothing else in flight the correction erases the command just admitted. A refill read of a table entry in the cycle of its training write returns undefined data.
     - high
     - One update per die per cycle folds both in, the admission counted as in flight; training writes are forwarded to refills in flight.
     - bench run ``race`` (offsets -3 to +3)
   * - DR-5
     - The die admitted at one slot cannot win the next, and bypassing the key register gives an 8.6 ns path.
     - medium
     - Look-ahead key per die; the final stage compares registered keys only.
     - bench run ``one_die``; placed timing of the final-stage path
   * - DR-6
     - The single-die refill rate was stated as two slots in three; with flops at every macro pin it is lower.
     - low
     - The specification states that the sustained rate holds for two or more dies; the single-die interval is measured.
     - bench run ``one_die`` prints ``one_die_interval``
   * - DR-7
     - Timestamp wrap: an idle die, a long-held command or a large target gives a comparison across half the wrap.
     - high
     - Backlog kept relative to now and saturated; targets at most 2^22 - 1; a 2-bit age per tag marks a command late at age 2.
     - bench run ``wrap``; target bound in run ``config``
   * - DR-8
     - A reset in mid-traffic with the channels still running: a completion during the table sweep trains an unswept entry, and a completion for a die with nothing in flight underflows its count.
     - medium
     - ``cpl_ready`` low until the sweep ends; completions for idle or out-of-range dies are dropped and counted.
     - bench runs ``reset`` and ``config``
   * - DR-9
     - The core was sized at 69% utilisation by dividing only the cell area by 0.56.
     - medium
     - Utilisation counted as the tools count it, cells and macros over the core.
     - placed run: utilisation report and global-route overflow
   * - DR-10
     - Bank B faced a 40 um channel with no rows, so its read bits ran 1,070 um unbuffered.
     - medium
     - A 100 um channel with 60 um of standard-cell rows for bank B's capture flops.
     - placed run: bank B read-path timing and pin capacitance
   * - SR-1
     - After an admission the other seven dies of that group were hidden for one slot: the group still showed the admitted die, whose look-ahead could be empty, so an on-time command in another group went ahead of seven late ones.
     - high
     - Every die registers a look-ahead key each cycle, and stage 1 substitutes it for the admitted die only, so every other die of the group competes on its own key.
     - bench run ``order`` (dies 0 to 7 late, die 8 on time)
   * - SR-2
     - An overrun was counted twice: the floor had already raised busy-until to now when the correction added m - p on top.
     - high
     - On a completion the backlog becomes the admitted p of the command still in flight (0 when none).
     - model test; bench run ``order``
   * - SR-3
     - A registered ``dsp_ready`` cannot tell whether the word on the port moved, so a word is either sent twice or withdrawn.
     - high
     - ``dsp_ready`` drives the dispatch output register's enable directly, within its 3.4 ns input budget.
     - bench run ``backpressure``; port timing of ``dsp_ready``
   * - SR-4
     - The correction subtracted the table's current p, not the p added at admission, so training between admission and completion left false busy time.
     - high
     - Each die keeps the admitted p of its commands in flight (at most 2, the in-flight limit) and uses them in the correction.
     - model test; bench run ``order``
