Design review
======
The plan was reviewed against the requirements before design work began, by reading only, for faults in normal
operation, at limits, at errors and mode changes, and against the budgets. A second reading of the plan added
DR-12 to DR-14 and DR-16 to DR-18, and a reading of the signed-off design added DR-19 to DR-24. Each fault
below has its failing case, the fix and the test or run that covers it. Bench runs are named by their ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The demapper holds ``sym_tready`` low for 200 cycles and the FIFO backs up by about 47 symbols. A strobe in that
       window would switch 47 symbols early, so the old beam's tail is filtered with the new taps and its pilots
       train the new context.
     - The switch is tied to the stream. The write count is recorded at the strobe and the taps swap where the engine
       reaches it. ``sym_tuser[2]`` marks the first symbol with restored taps.
     - bench ``switch_backlog`` against the model switched at the recorded position; ``switch_idle`` for the empty
       FIFO
   * - DR-2
     - high
     - With registered ports, ``smp_tready`` is still high at the edge that fills the FIFO. A second sample is
       accepted and then overwritten. ``cfg_in_tready`` has the same lag.
     - Ready falls while room remains for the word in the input register and the one accepted in the lag cycle.
     - bench ``backpressure`` (FIFO filled, held full and wrapped) and ``config`` (long packet with
       ``cfg_out_tready`` low)
   * - DR-3
     - high
     - ``fe_rst_n`` alone in mid-traffic flushes the FIFO while the symbol count runs on, so later pilots land on data
       symbols and the updates wreck the taps. A flush between the two samples of a pair misaligns every later pair.
     - A flush clears the regressor and marks the stream unaligned. No update and no known symbol until the next SOSF
       marker, and pairs realign on ``smp_tuser[0]``.
     - bench ``reset_fe``, ``reset_both`` and ``reset_edges``, with every output after ``fe_rst_n`` alone compared
       against the model's continuation for the count of old symbols delivered
   * - DR-4
     - high
     - ``eq_rst_n`` during a dwell resets the live context to 0, and the next strobe saves reset taps over context 0.
       A dropped strobe leaves the dwell training the previous context. A fresh start takes its power word from a
       never-written SRAM word.
     - A live-context valid bit, cleared by reset and set by a completed restore, gates updates and the save. A strobe
       before the swap replaces the pending one. A fresh start loads the configured power estimates, and the floor F
       (``INIT_POWER[19:16]``) bounds the step of a zero estimate (see DR-17).
     - bench ``reset_eq`` (every context reads back unchanged), ``strobes`` (two strobes 4 cycles apart, fresh start
       on an unwritten context)
   * - DR-5
     - high
     - ``eq_rst_n`` falls just before a clock edge during the switch's bank write. An asynchronous clear changes the
       address inside the macro's setup window and a mixed address is written.
     - Registers that drive SRAM pins take a synchronous reset or none, and the enables fall only on a clock edge.
     - the floorplan check in CI (no flop with an asynchronous clear drives an SRAM pin), seen to fail on a bad
       netlist; bench ``reset_edges`` (each reset at 50 ns in every clk_eq cycle of a FIFO transfer). The remaining
       path through the access register is DR-16.
   * - DR-6
     - high
     - Bank wrappers with their own address and data registers add a cycle to every bank access, so the restored taps
       are in use only after 9 cycles. A configuration access already in the wrapper register collides with the
       sequencer.
     - One register stage drives each SRAM, shared through a mux with a registered select. The plan entry reaches the
       bank address in one cycle.
     - bench ``switch_idle`` (``switch_cycles`` against the limit of 8)
   * - DR-7
     - medium
     - A known symbol whose error forms just as the strobe arrives would have its update committed into the restored
       taps of the new context.
     - Every symbol carries a dwell-epoch bit and an update commits only when it matches. The first three symbols of a
       dwell make no update.
     - bench ``strobes`` (strobe right after a known symbol), bit-exact against the model
   * - DR-8
     - medium
     - The plan's size estimate would pick five lanes, which still take 4 cycles a symbol. Above 32,750 cells it would
       pick three, 22.8 Mbaud against 34 Mbaud, and at three lanes the loop reaches 25 cycles.
     - ``LANES`` is 4. The first synthesis counts cells at 3, 4 and 5 lanes and the planned size is corrected.
     - first synthesis run record
   * - DR-9
     - medium
     - SRAM input hold is largest at the slow corner (``A_DIN`` 1.03 ns, ``A_ADDR`` 0.89 ns), so a fast-only hold
       repair leaves about 400 pins failing.
     - Hold is repaired at the slow, typical and fast corners, with one delay cell per SRAM input budgeted under the
       macro-pin cause.
     - routed sign-off timing at every corner and the hold-buffer report
   * - DR-10
     - low
     - Port registers at the die edges sit 550 to 825 um from the root and may land over 0.5 ns from the mean arrival.
     - Port registers hang on balanced branches, aimed within 0.25 ns of the mean, and the skew script reports them
       apart.
     - sign-off clock check at every corner, and the skew report
   * - DR-11
     - low
     - The two-port FIFO's read clock-to-output is up to 5.57 ns at the slow corner (5.85 ns with OCV), which leaves
       1.23 ns for the capture path.
     - The read capture flop sits beside the FIFO's pins, and the budget uses the two-port figure.
     - placed and routed timing at the slow corner on the FIFO read path
   * - DR-12
     - high
     - Two dwells in a row name one context. The restore reads the bank copy from before the first dwell while the
       save of the trained taps lands after it, so the second dwell starts from stale taps and later overwrites the
       training.
     - When the new context is the live context and the valid bit is set, the live taps and power estimates are kept
       and no bank word is loaded.
     - bench ``switch_idle`` (entries 10 and 11 on context 5)
   * - DR-13
     - high
     - At full rate, slots run almost back to back. If the last slot of the old dwell starts at edge 3 or 4, a
       four-cycle slot holds the swap until edge 7 or 8 and the first product with restored taps lands 9 or 10 cycles
       after the strobe's launch, against the limit of 8. A strobe on an idle engine shows only 7.
     - The last slot of the old dwell is cut after its filter cycles, since its update cycles serve dropped updates.
       The even taps load at max(5, E+2) and the odd taps one cycle later. Save copies of the high bits take a commit
       that lands on the restore edge, so no kept update is lost.
     - bench ``switch_idle`` with the last old slot from edge -4 to +4, worst case reported as ``switch_cycles``
   * - DR-14
     - medium
     - A configuration access to the plan is granted one cycle ahead, before the strobe that needs the plan port at
       edge 1 is registered. Either the granted write is lost while the decoder counts it done, or the plan read is
       displaced and a wrong context is restored.
     - The strobe's plan read has priority at edge 1. The displaced access is repeated, and an access is complete only
       once it has reached the pins.
     - bench ``config`` with plan and bank accesses at every offset from a strobe
   * - DR-15
     - medium
     - The switch position is taken through the write pointer's synchronizer, so a bench that counts accepted samples
       at the strobe cannot know which of the last two or three samples were counted. Outputs then differ from the
       model by one symbol in an unpredictable way.
     - The interface specification states the exact counting rule (a sample counts when its write edge precedes
       clk_eq edge -2), and the bench places strobes by that rule.
     - every bench run with a strobe
   * - DR-16
     - high
     - ``cfg_decoder`` presents a bank write to word 0x5A at the access register, and ``eq_rst_n`` falls just before
       the clock edge. The decoder's address and request flops clear asynchronously inside the access register's
       setup window, so it can capture write enable 1 with a mixed address and overwrite another context's word.
       Recovery and removal checks cover only the release, and zero-delay simulation shows a clean edge.
     - Every reset asserts and releases on an edge of its own clock (two-flop synchronizers without asynchronous
       clear), so every register in the fan-in of an SRAM address, data, enable or access-mux select takes a reset
       that asserts on a clock edge. The minimum reset length grows to 50 ns.
     - ``scripts/check_sram_fanin.tcl`` (``make check-sram-fanin``, in CI and the own checks): every clear and set
       in the whole fan-in of the SRAM inputs comes from registers of its own clock. It fails on the frozen netlist
       (5,038 clears behind the asynchronously asserted synchronizers) and on its bad case, and passes on the new
       netlist. The SRAM enables are registers with a synchronous reset, so they fall at the first edge after the
       internal reset asserts, and the clear-to-output paths of the other registers need no timing. Bench
       ``reset_edges`` (each reset at exactly 50 ns, alone and together, in every clk_fe and clk_eq cycle of a FIFO
       transfer)
   * - DR-17
     - high
     - A context whose bank words hold power estimates of 0 or 1, written by BANK_WRITE or never trained, is restored
       with training on. An estimate of 0 gives the largest shift once, and the next one (q >> avg, 64 for a sample
       power of 4096 and avg 6) has its leading one six bits low, so the step is 64 times too large and the loop
       gain reaches 8. An estimate of 1 does the same at once.
     - The leading-one position in the step shift is floored at F = ``INIT_POWER[19:16]`` (reset value 10), set a
       little below the lowest expected sample power. Generator writes of ``INIT_POWER`` keep F at 10, except one
       deliberate F = 0 case.
     - bench ``training`` (restores of power estimates 0 and 1, each held to a bound on the last pilot field's
       error), ``strobes`` (fresh start with F = 0), and the model test that shows the same restore far worse
       with F = 0
   * - DR-18
     - medium
     - The stream stops with trained known symbols in flight, so their updates are pending. The FIFO drains, a strobe
       arrives with its position already reached, and a second strobe follows before any new sample. If the first
       switch loaded the taps at once, the pending updates could land in a restored context, and the second switch
       would save a context that filtered nothing.
     - None in the RTL. The load waits for the slot of the first new symbol, so the second strobe replaces the
       first and the swap drops the pending updates. The interface specification states this under Strobes close
       together.
     - bench ``strobes`` (five replaced pairs 5 to 21 cycles apart and one single switch, each after the engine has
       drained, then a read-back of the saved contexts)
   * - DR-19
     - medium
     - After ``fe_rst_n`` alone the bench compared outputs only from the first restored symbol, so the symbols
       delivered around the flush and the taps left by it were never checked.
     - The interface specification states which old symbols are delivered, bounds their count, and gives the taps
       that each count leaves. The generator writes one continuation per count, and the bench compares every output
       against the continuation of the count it saw.
     - bench ``reset_fe``, ``reset_both``, ``mixed`` and ``reset_edges``
   * - DR-20
     - medium
     - The symbol at which a register write takes effect during traffic was left open, and no run wrote a register
       or a memory word while the engine ran.
     - The interface specification gives, for each register class, the edge from which a write is used and the
       bounds where the order is free. Writes to read-only and unlisted addresses are ignored.
     - bench ``config`` segment 5 (every register class and both memories written and read during traffic); not
       covered: a write to the context or entry of a pending switch, and writes that land exactly on the bounding
       edges
   * - DR-21
     - medium
     - The reset requirements (each reset alone in mid-traffic, an access in the first cycle after each reset, each
       reset at its minimum length alone and together, from a random start state, in each cycle of a transfer
       between the clocks) had no run of their own.
     - doc/verification.rst maps each requirement to its run. The new run covers the ones that were missing.
     - bench ``reset_edges``; sign-off gatesim for the random start states of the power-on reset
   * - DR-22
     - low
     - flow/floorplan.tcl derived the core from the synthesized area on every run, so a netlist changed after freeze
       moved the frozen outline.
     - The die and the core are numbers in the script. Their derivation stays in the design specification.
     - sign-off goals ``die_area_um2`` and ``die_aspect``, and the floorplan check
   * - DR-23
     - medium
     - The worst func path at the slow corner (+0.045 ns) ran from ``bank3`` ``A_DOUT[10]`` through four buffers to a
       capture register 857 um away. The banks' capture registers stood up to 1,376 um and their access registers up
       to 1,993 um from their pins.
     - Each SRAM's capture and access registers are held in a band in front of its pins during global placement.
     - ``scripts/sram_paths.tcl`` before and after, and sign-off slack at the slow corner
   * - DR-24
     - low
     - The own checks' bad cases ran only as make targets, so the sign-off run never planted them.
     - Each bad case, and the SRAM fan-in rule's, is a ``[[fault]]`` of the sign-off configuration, the slow scan
       case at a release only.
     - sign-off faults
