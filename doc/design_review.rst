Gardant-RX design review
========================

Before design work the plan was read against the requirements in independent
passes, one over ordinary operation, one over limits, errors and mode changes
and one over the budgets, and each fault was reported only with a case that
fails. A later pass over the plan found cases 16 to 20, and a reading of
the layout records as a hand-off reader would read them found cases 21 to
25, a reading of release 1.0 as a chip team reads a block before it
accepts the hand-off found cases 26 to 30, a reading of release 1.0.1
after its sign-off found cases 31 to 35, a review of the clock plan of
release 1.1 found cases 36 to 40, a reading of the release 1.1
documents against the release run's reports found cases 41 to 43, and a
review of the release 1.2 changes (spare cells, the metal revision, the
delay ahead of the register tree and the scan leaf order) found cases 44 to
51, and its first release candidate's clock power case 52. Every
case now has a fix in the specification (doc/specification.rst) or a written
reason for none, and a test or run that covers it. Bench runs are named by
their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With a flat channel the newest symbol touches no metric, so three
       decisions in four are wrong. Updating R with them adds the wanted
       signal to R, and the weights cancel it.
     - high
     - R is updated at step k from symbol k-4 with the best survivor's
       decisions for k-4 to k-6 (Covariance tracker).
     - ``+test=channels``, flat channel with a strong interferer
   * - 2
     - The mobile chooses training sequence 1 or 2 burst by burst, and an
       interferer on the same sequence makes the 6x6 joint fit singular.
     - high
     - The desired user is tried under both sequences, the interferer is
       chosen from the three by register, and an equal pair falls back to a
       desired-only fit (Joint estimator).
     - ``+test=channels``
   * - 3
     - Under differential encoding the tail fixes only the last transitions,
       so forcing a known end state is wrong in three bursts of four.
     - medium
     - The tail transitions are forced and the half ends on the best state
       consistent with them (Detector).
     - ``+test=channels``, bursts whose last data dibits differ
   * - 4
     - The backward half produces block 1 last bit first, and in-order output
       needs 1,296 to 2,592 bits of reorder storage that no budget holds.
     - medium
     - Each data word carries its 7-bit word index, and the decoder writes
       words by index (Output words).
     - ``+test=ready``, scoreboard by index
   * - 5
     - The step length and a queue that never runs empty cannot be seen at
       the ports.
     - medium
     - ``burst_cycles`` and ``latency_cycles`` are defined from port events,
       and an assertion in the detector holds the step length (Sizing and
       throughput).
     - ``+test=workload``, and the assertion in every run
   * - 6
     - After reset the first burst seeds R from an uncleared store (all ones
       in gate simulation, a negative pivot). A reset during write-back leaves
       a torn entry.
     - high
     - Each store has a valid bit per carrier and timeslot, cleared by reset
       and while a write-back is in progress.
     - ``+test=stores``
   * - 7
     - A core reset in the cycle the bridge's read hold register loads lets
       the APB side take torn data with PSLVERR low.
     - medium
     - The held address, write data and read data registers have no reset and
       load only while the handshake is idle, and the error bit travels with
       the data.
     - ``+test=apb``, ``+test=resets``
   * - 8
     - With ``soft_ready`` registered, the block loads a new word while the
       decoder stalls, so words are lost or repeated.
     - medium
     - ``soft_ready`` drives the output load directly.
     - ``+test=ready``
   * - 9
     - At one sample a cycle a queued half is overwritten after about 550
       cycles, and back-to-back writes starve the combiner's reads.
     - medium
     - Reads win and a write waits in a one-entry holding register, samples of
       one carrier are at least two cycles apart, and a busy half drops the
       slot with an overrun flag.
     - ``+test=overrun``
   * - 10
     - A core reset released at word 5 of a slot makes capture count from the
       wrong sample and queue a shifted burst.
     - medium
     - After reset capture waits for a slot tag change, and a slot whose
       count is not 510 is flagged (Capture).
     - ``+test=align``
   * - 11
     - Macro input hold is 0.4 to 1.0 ns at the slow corner against 0.34 ns
       of clock to Q, and the capture writes share the macros' ungated branch.
     - medium
     - About 1,000 delay cells are budgeted in the channels for 767 pins
       (Memories).
     - first full pass, hold slack at the slow and fast corners
   * - 12
     - On an MX macro the short ``VDD!`` shapes lie at the top, so a Metal5
       pair in the bottom 38 um leaves 64 of 68 shapes unstrapped.
     - medium
     - One pair lies within 38 um of the pin edge in either orientation
       (Power grid).
     - sign-off grid and IR checks, and a picture of one mirrored macro's
       straps
   * - 13
     - The chip's own drop adds to the block's, so the whole 3% cannot be
       the block's.
     - none
     - No change. The hand-off sheet gives 3% to this partition, so the
       chip's share lies above our TopMetal1 pins. The block is fed only at
       assumed TopMetal2 crossings, so its figure is not optimistic.
     - sign-off IR check with those feed points, and the integration notes
   * - 14
     - The unit cell counts summed to 31,800, and choosing ``ACS_UNITS`` by
       count could pick one unit while the bounds stayed at the two-unit
       values.
     - medium
     - The breakdown sums to 31,000, and the burst bound follows the
       parameter (2,500 at two units or more, 4,400 at one) with the locked
       limit changed with it.
     - first synthesis cell count, and ``+test=workload`` figures
   * - 15
     - From a clock pin at x 1,800 the west end of channel A is 3.4 mm away
       and the corridor flip-flops up to 3.8 mm.
     - medium
     - Capture moves to mid-height and the pin to x 1,700, just east of the
       slot-buffer columns, so that the trunk crosses no macro and the
       farthest sinks are about 3.2 mm away (Clocks, resets and modes).
     - first clock-tree run, insertion-delay script at every sink including
       the macro clock pins
   * - 16
     - With the interferer on sequence 1 or 2, the joint fit of both
       sequences contains the desired-only fit, so its residual always wins
       and a desired user on the interferer's sequence is never found.
     - high
     - With the interferer on sequence 1 or 2, one joint fit of both is made
       and the user with the larger fitted energy is taken as desired
       (Joint estimator).
     - ``+test=channels``, interferer settings 1 and 2 with the desired user
       on the same sequence
   * - 17
     - A half that is busy when a slot starts and is freed mid-slot gets the
       rest of the slot, so a burst mixed from two slots is queued under a
       valid header.
     - high
     - Busy is decided at the first sample of a slot, and a slot that finds
       its half busy is dropped whole, even if the half is freed later
       (Capture).
     - ``+test=overrun``, a half freed mid-slot
   * - 18
     - With ``soft_ready`` held low for 100 cycles the detector keeps its
       fixed step, so words are overwritten, or the detector alone pauses and
       loses step with the combiner and tracker.
     - high
     - The detector starts a step only when the output FIFO has room, and
       the tracker and combiner advance only with its steps (Sequencing and
       latencies).
     - ``+test=ready``, long low stretches
   * - 19
     - The base revision truncates at write-back, so synthesis removes the
       bit that the ECO must round on, and restoring it after the freeze
       needs more than 150 cells.
     - medium
     - The combiner reads only bits 16 to 4, so the case held: the first
       synthesis removed bit 0 of the estimate register. The narrowing stage
       now also gives the dropped bit, the channel store keeps it in word 13,
       and a kept estimate is restored from it at full precision, so the bit
       is live in the base netlist and the ECO changes only the narrowing
       stage (Channel store and threshold).
     - synthesis of commit f9d3cff, where all 48 bit-0 flip-flops reach the
       narrowing stage; the estimator's unit test with the ECO narrowing
       (52 added cells); the ECO equivalence proof after the freeze
   * - 20
     - Samples of a slot that arrive after its burst is queued hit a busy
       half, so nearly every normal slot sets the overrun flag and fails the
       510-word check.
     - medium
     - Later words of the slot are counted for the 510-word check, but
       neither written nor flagged (Capture).
     - ``+test=overrun``, normal samples after the burst end, and
       ``+test=workload`` with no flag set
   * - 21
     - Placement put the slot buffers' read registers up to 730 um from
       their SRAM pins, behind a ``buf_1`` on each of the 640 ``A_DOUT``
       pins (``u_sb[3]`` bit 59: a 0.13 pF wire, 0.64 ns). The buffers were
       blamed on the SRAM Liberty's ``max_capacitance`` of ``6.4e-14``,
       which is the 0.064 pF of its largest table load written in farads.
     - high
     - Layout reads a run-time copy of the Liberty with 0.064 pF, places
       each SRAM unit's read-data and write-holding registers in the rows
       at its pins before a timing-driven global placement, and arranges
       the slot buffers so that the read mux's first level joins facing
       pairs. Slew and load are repaired after routing again (Regions).
     - runs/closure.rst: worst SRAM read at the final stage +0.378 to
       +1.270 ns (release run), buffers on ``A_DOUT`` nets 640 to 0
   * - 22
     - Global routing ended 421, 570 and 696 tracks over the adjusted
       capacity, in the west corridor and the gap between the slot-buffer
       columns, and the runs handed that to detailed routing.
     - medium
     - The west corridor is 100 um and the column gap 50 um with a
       placement blockage beside the macros, and the global-route stages of
       both revisions fail on any overflow (Regions).
     - runs/closure.rst: overflow 696 to 0 in the base, and 0 in the ECO's
       incremental route
   * - 23
     - Hold was repaired against one nominal extraction, with an extra
       uncertainty on the SRAM clock pins during repair, while sign-off
       times slow on maximum and fast on minimum RC.
     - medium
     - The kit gives one rules file, so layout scales its capacitance by
       1.12 at slow and 0.88 at fast as sign-off does, in estimates and in
       the SPEF of each corner. Repair adds one 0.03 ns margin to the
       constraints' 0.05 ns, and hold cells are reported by path group.
     - runs/closure.rst: sign-off's worst fast hold against the flow's
   * - 24
     - No mode timed the scan-enable network, chain 7's enable was timed
       nowhere, and the shift mode removed the removal check of every flop
       whose reset pin reaches the port in test mode.
     - medium
     - ``shift`` leaves ``scan_en`` free with the tester's budget on both
       clocks and checks recovery and removal of the reset pins against the
       tester's window (Modes). The layout stages leave ``scan_en`` free on
       both clocks, and give both resets the tester's earliest arrival, so
       that hold repair also meets removal at the synchronizer flops; the
       ``rst_core_n`` port buffer is kept by ``dont_touch``.
     - sign-off slack and electrical, mode shift, at every corner
       (runs/closure.rst, section on the shift mode)
   * - 25
     - The placement packed the logic and left the east side of the logic
       region bare.
     - low
     - The target density is the cells' share of the free rows plus 0.06
       (Regions).
     - runs/closure.rst, layout picture
   * - 26
     - Nothing showed that the functional ECO left the power grid and the
       clock wiring alone. Its ``[frozen]`` table held no wiring layer, and
       its full detailed route moved 21 neighbouring nets beside the 64 it
       had to route (85 rerouted in all); a clock or grid wire among them
       would have passed every check.
     - high
     - The ECO routes only its own 64 nets, with every other routed net held
       as special wiring during the route and given its own wire back after
       it. ``[frozen]`` freezes TopMetal1 and TopVia1, which carry only the
       grid, a goal bounds ``nets_rerouted`` at 64, and an own check compares
       every supply and clock net's wiring with the base (eco/README.rst).
     - runs/eco_wiring.rst and runs/release_1_0_1.rst: sign-off frozen and
       goals, ``make eco-wiring-check`` (seen to fail on a moved clock
       segment)
   * - 27
     - A routing marker of sign-off at one clock leaf ``buf_4`` was removed by
       swapping that instance to ``buf_2`` by name after repair. Every
       ``buf_4`` output has the same pin, so a rebuild could hit another.
     - medium
     - The marker comes from a via in the notch of ``buf_4``'s C-shaped
       output pin and its Metal1 patches, which OpenROAD's checker reports
       near tile edges. The tree builder no longer uses ``buf_4``, every
       ``buf_4`` notch is blocked on Metal1 during detailed routing, and the
       swap by name is gone.
     - runs/routing_marker.rst; sign-off routing of the rebuilt base and
       ECO (runs/release_1_0_1.rst)
   * - 28
     - The layout read the functional constraints and edited them (a
       ``scan_en`` budget unlike the shift mode's, setup and hold cut both
       ways through ``scan_en``, the resets' hold exemption lifted), never
       saw the reset bypass of test mode, and wrote the timing models from
       the edited set.
     - medium
     - From the clock tree on, the layout times both committed modes at
       both corners as four scenes, with no edit, and stops on any shift
       miss after each repair. The models are written from ``func.sdc`` as
       committed less the boundary drive and load (Timing in the layout).
     - shift-mode setup, hold, recovery and removal at each stage and at
       sign-off (runs/release_1_0_1.rst); integration notes, section
       Hand-off views
   * - 29
     - From a random start state the testbench stopped at time 0 on
       assertions guarded by registers, and at seed 3 four runs read
       register values that the reset never cleared, because flops behind
       closed clock gates saw no reset event.
     - medium
     - Every clock gate opens while the core is in reset, and the
       simulation-only checks wait for a first reset. Seven runs start from
       random values or all ones, with both resets at their minimum length
       alone and together (Modes).
     - ``+test=resets`` and six more runs with ``+verilator+rand+reset``
       (tb/README.rst, section Start from non-zero register values)
   * - 30
     - The release GDS was never checked with the kit's extra DRC rules.
     - low
     - One sign-off DRC run with the extra rules on each revision's release
       GDS (``-D decks=extra``, ``make drc-extra``).
     - In part only. runs/release_1_0_1.rst, section Extra DRC rules: on the
       base the main rules and extra parts 1, 2, 3 and 5 ended with no
       marker, parts 0 and 4 did not end; on the ECO only parts 1, 2 and 5
       ended, with no marker. Case 35 carries the rest.
   * - 31
     - The interface and integration documents gave each reset's minimum as
       11 ``clk_core`` and 5 ``pclk`` cycles, "100 ns at the functional
       clocks". 11 core cycles are 109.1 ns, so a chip that holds a reset
       for 100 ns can give the core 10 edges.
     - low
     - Both documents give 11 ``clk_core`` cycles (109.1 ns) and 5 ``pclk``
       cycles (100 ns) for each reset, 109.1 ns at the functional clocks,
       counted at the pin (interface, section Resets).
     - ``+test=resets`` and every run with ``+start_reset``, which hold a
       minimum reset for 11 core and 5 ``pclk`` edges (tb/README.rst)
   * - 32
     - tb/README.rst showed ``apb_first`` failing on the committed RTL from
       seeds 4 and 6 and all ones, which 4c9869c had fixed. The ECO stage's
       stamp left out ``$(SDC_SHIFT)``, and, read before ``FLOW_COMMON`` was
       set, the flow settings too, so a change to them left the ECO as it
       was.
     - low
     - The probe was run again on the committed RTL and the table gives its
       results. The stamp names the shift-mode file, and the ECO's rules are
       read after ``FLOW_COMMON``.
     - runs/release_1_1_faults.rst: 432 of 432 probe runs pass, the parent
       of 4c9869c fails the three starts; ``make -pn eco-final`` lists the
       stamp's inputs
   * - 33
     - ``make signoff`` and ``make release`` neither rewrote nor compared
       signoff/ir_feed.toml with the final DEF, and release 1.0 signed off
       IR with a VDD stripe missing from the list.
     - low
     - ``make ir-feed-check`` writes the list afresh from the final DEF and
       fails on any difference from the committed one, naming ``make
       ir-feed``. Both targets depend on it, and the ECO's final DEF is
       checked before the ECO's sign-off run.
     - runs/release_1_1_faults.rst: pass on the final DEFs of 1.0.1, fail on
       a list without the VDD stripe at x 917.7 um
   * - 34
     - The ``buf_4`` notch blockage was four typed coordinates, which a
       change of the kit's pin would leave in the wrong place without a
       word, and the vias in the open ``nor3`` notches were counted only
       once, in release 1.0.
     - low
     - The notch is read from the master's Metal1 output-pin shapes, and a
       blockage that touches a pin shape stops the stage. The route and
       repair stages report the notch vias of ``buf_4``, ``nor3_1`` and
       ``nor3_2`` by master.
     - runs/release_1_1_faults.rst: on 1.0.1's route database the query
       gives the typed box and the same 298 blockages, a wrong box stops
       the script, and the count is 0, 25 and 15
   * - 35
     - The kit's extra DRC rules were run on the release GDS of 1.0.1 in part
       only: parts 0 (front-end rules) and 4 (latch-up) ran over 2 h on one
       core and were not waited for, and on the ECO the main rules and part
       3 did not end either. The release record, the review table and the
       integration notes each said something else about it.
     - medium
     - Every part runs on the release 1.1 GDS of both revisions, the base's
       started early in the session beside the other work, and each part's
       run time and markers are recorded. The three documents now say what
       ended.
     - runs/release_1_1.rst, section Extra DRC rules: at 14:23, on the base GDS the main rules and extra parts 0, 1, 2, 3 and 5 ended with no marker; extra part 4 had not ended after up to 4 h 11 min, and on the ECO GDS the main rules and extra parts 1, 2, 3 and 5 ended with no marker; extra parts 0 and 4 had not ended after up to 1 h 37 min. A part that did not end is not a pass
   * - 36
     - The SRAM lead band's low edge (0.74 ns slow, 0.29 ns fast) was held
       against the late arrival at the registers less the late arrival at
       ``A_CLK``. The register tree and the SRAM branch share nothing past
       the port, so a macro's hold check sees about 0.21 ns (slow) and
       0.09 ns (fast) less lead, and the 0.03 ns repair margin was left out.
       A rebuild with the fast lead at 0.30 ns passed the check with a hold
       lead of 0.215 ns, short of the 0.33 ns that the pins need without a
       cell.
     - medium
     - The band is derived again with the early and late derates and the
       repair margin: the hold lead (early register less late ``A_CLK``)
       at least 0.79 ns slow and 0.33 ns fast, the setup lead (late
       register less early ``A_CLK``) at most 3.40 and 1.70 ns (Memories,
       SRAM clock lead). ``make own-checks`` measures both.
     - runs/clock_budgets.rst: with one SRAM leaf loaded until ``u_sb[7]``
       sits at 0.30 ns, the old check passes and the new one fails; the
       1.1 layout passes with hold leads of 0.937 and 0.370 ns
   * - 37
     - The slow model's ``clk_core`` tree paths ran from 0.88 ns, the SRAM
       branch, to 2.19 ns. The integration notes gave only 2.190 ns and
       described no branch, and the release notes said the models carry
       the registers' mean of 2.125 ns. A chip flow that took the block's
       insertion delay from the shortest path, or from the middle, would
       misplace every port budget by up to 1.2 ns.
     - medium
     - The integration notes (Clocks) describe the branch and say that the
       chip balances to the register tree, because the port budgets count
       from its mean. ``flow/views.tcl`` cuts the branch before it writes
       the models, so their tree paths run from the earliest to the latest
       register. The 1.1 release notes give what the shipped models carry.
     - views check, lines ``clk_core min_clock_tree_path`` and
       ``max_clock_tree_path``: 1.978 to 2.190 ns slow, 0.844 to 0.952 ns
       fast on the 1.1 layout; only the minimum tables changed
       (runs/clock_budgets.rst)
   * - 38
     - The shift budget of 50 hold cells rested on the premise that hops
       inside a gate group or into an earlier group keep their margin and
       that a later hop needs at most one cell, at fast only, while the
       scan-order build had 14 cells on 7 same-gate hops, 9 on 6
       earlier-group hops and 23 on 16 later ones. The choice of no lock-up
       latch rested on the same premise, and nothing failed when
       ``hold_cells.rpt`` passed 50 on shift paths or 1,000 at the SRAMs.
     - medium
     - ``make scan-skew`` measures every hop's skew on the final layout at
       both corners. On 1.1 the largest is 0.138 ns at fast and 0.318 ns at
       slow, inside the room of a hop without a cell, so no latch is used,
       and the budget stays a limit on the total (Scan, Chain order). The
       final stage fails above either budget and removes its database.
     - runs/clock_budgets.rst: the skew tables of both corners; the final
       stage on the 1.1 routed database passes at 32 of 50 and fails with
       the shift budget lowered to 20
   * - 39
     - Release 1.1 clocked the SRAMs from a branch of their own, over 1 ns
       ahead of the registers, which moved every SRAM check, without a
       review of the changed clock plan. Its band was held on late arrivals
       alone (case 36), and neither the models nor the integration notes
       showed the branch (case 37).
     - medium
     - The branch was worked through the SRAM input hold, the write setup,
       the read setup and hold, the port budgets and the models; cases 36
       and 37 are what it found. At the 1.1 leads the write setup keeps
       6.8 ns at fast and the read hold 3.8 ns at slow, and the 3.0 ns
       insertion limit keeps the lead below 2.0 ns.
     - ``make own-checks`` (both leads at both corners), sign-off slack,
       path groups in runs/release_1_1.rst
   * - 40
     - Release 1.1 stitched the scan chains again after the tree, by clock
       branch, which changed the clock plan of test without a review. Its
       shift budget and the choice of no lock-up latch rested on estimated
       skew (case 38), and a first build moved a functional pin through a
       shared repair buffer (runs/scan_order.rst).
     - medium
     - The restitching stops the stage when any pin other than a scan pin
       changes its net, or when a chain's end drives more than its scan
       output. Every hop's skew is measured on the routed layout at both
       corners, and the final stage holds the budget (case 38).
     - ``make equiv`` on the placed netlist, ``make scan-flush`` (8
       chains), ``make scan-skew``, the final stage's budget check
   * - 41
     - The integration notes of release 1.1 said that every figure came from
       its release run, but gave 1.0.1's port skew (0.077 ns, in 1.1
       0.128 ns), static drop (0.0615% and 0.0592%, in 1.1 0.094% and
       0.068%) and supply current (68.2 mA, in 1.1 62.2 mA). A chip team
       that shares out the 3% drop between levels from them books about a
       third too little for the block.
     - medium
     - The figure tables of the README, the release notes and the
       integration notes are written by ``flow/release_figures.py`` (``make
       release-figures``) from the release run's ``report.json`` files and
       own-check logs, and each names the run and the GDS checksums in its
       title. It writes nothing when a report or log lacks a figure.
     - The tables of release 1.1, written from its release run. The same
       script on a base report without ``power_mw`` stopped with ``no
       figure power_mw; nothing written``
   * - 42
     - The README and the 1.1 release record blamed the 0.14 ns leaf slew
       aim for the fall of the worst setup from +1.296 to +1.117 ns "on the
       same combiner path". The sram_branch run (0.14 ns aim, chains of
       1.0.1) lost only 0.03 ns in the flow, the restitched chains alone lost
       0.42 ns, and the worst path had moved with placement.
     - low
     - The 1.1 settings were built again from the release placement with
       the builder's own slew aim. Sign-off gave +0.733 ns on a tracker path
       against the release's +1.117 ns, so the aim gains setup. The
       documents now give the restitched placement as the cause.
     - runs/setup_cause_1_1.rst, with a control build at the release
       settings whose final DEF equals the release run's
   * - 43
     - The README gave the ECO patch block's spread and slack of release
       1.0.1 (96 um, +1.85 ns) without naming a run. No 1.1 record gave the
       count of vias in the ``nor3`` notches. The hold cells of the 1.1
       record added up to 113 by stage against 114 in all.
     - low
     - The README gives the patch block of the 1.1 release build (108 um,
       +1.97 ns) and names it. The 1.1 record gives 38 notch vias, and the
       README says that they are counted and not judged. The global-route
       stage added 41 hold cells, one more than its log reports.
     - runs/release_1_1.rst, sections Before and after and Notch vias; the
       ECO build's ``patch_setup.rpt`` and DEF
   * - 44
     - The three buffers ahead of the register tree were marked dont_touch
       by the names given to the insertion, but the tool appends a number,
       so the command matched nothing. Its warning is one the stage log
       filter refuses, so the clock-tree stage stopped, and the buffers
       were left open to repair.
     - high
     - Each buffer is found as the one load of the clock port's net after
       it goes in, checked to be of the set cell and marked dont_touch
       there. The stage stops if the port drives anything else.
     - the clock-tree stage of the release run; the clock report lists the
       buffers ahead of every register (runs/release_1_2.rst)
   * - 45
     - With Metal3 keeping 60% of its tracks, global routing of the 1.2
       clock-tree database ended with one Metal1 edge over (capacity 19,
       usage 20) at the east mouth of channel A, where the read-mux selects
       run along the first mux level. At 55% the same spot had been one
       Metal3 track over in another trial, and in yet another it routed.
     - high
     - Metal3 keeps 65%. A trial build at 65%, another at 60% with Metal2
       keeping 45%, and the release base routed with no edge over. The spot
       is named in the settings with its history.
     - global-route stage, which fails on any overflow; trial builds in
       runs/release_1_2.rst
   * - 46
     - The specification joined a used spare flip-flop to the nearest
       ungated leaf. Seven of the ten sets serve units behind the root
       gate, so a register added there in a change would take one more
       edge after the gate closes, which fails equivalence, and for the
       combiner's set the nearest ungated sink is 389 um away, beyond the
       reach.
     - high
     - The rule is the nearest leaf of the gate that the changed RTL puts
       the register behind (Floorplan, Spare cells). The clock tree check
       of that revision lists the flip-flop.
     - no run: the rounding change adds no register. A later change that
       uses a spare flip-flop is proved by that revision's equivalence
   * - 47
     - One cluster a unit serves only the middle of each unit. In the
       tracker 5% of the registers lie within the 250 um reach of its own
       cluster and 13% of any cluster, so a change to the forgetting-factor
       update can't be mapped, and the specification said in one place that
       mapping fails beyond the reach and in another that it spends more
       wire.
     - medium
     - The specification gives the share served in every unit and says
       that a change beyond every cluster's reach needs a new base. The
       mapping fails beyond the reach, so such a change is found before any
       mask is ordered. More and smaller clusters would serve more of a
       unit but fewer cells at any one spot, and the rounding patch, the
       sizing case, needs 60 at one spot.
     - the placement stage's spares report (coverage by unit); the metal
       revision's mapping report
   * - 48
     - The specification gave the rounding patch five levels of spares and
       0.25 ns of wire on each net. Synthesized with the spare kinds only,
       its deepest path runs through 18 cells at 2.885 of the 3.0 ns block
       budget, 19 nets at 0.25 ns would need 4.75 ns, and it took all of the
       set's a21oi, nor2 and o21ai, so the set had no spare of three kinds
       left.
     - medium
     - The budget is per path: 0.25 ns on each net that leaves the cluster,
       about 20 ps on each net inside it, against the 1.7 ns of slack that
       the functional ECO left on the write into the channel store. The set
       has two more a21oi, nor2 and o21ai and one more inverter than the
       patch takes.
     - the metal revision's patch setup report and sign-off slack; the
       mapping report by kind
   * - 49
     - Visiting a gate's leaves latest first by 10 ps steps ended each gate
       group at its earliest leaf and began the next at its latest: 65 hops
       into a later group against 48, 15% more scan wire, and 49 shift hold
       cells against the budget of 50.
     - low
     - Leaves within 30 ps, the hold repair margin, keep the nearest-first
       order, and the steps go latest first. With the 0.16 ns leaf slew
       aim (case 52) the release base has 58 hops into a later group at the
       clock-tree stage (47 in 1.1) and 3% more scan wire (398,497 um
       against 385,109), and 31 shift hold cells, 22 of them on 17 hops
       into a later group at fast. The first candidate, at 0.14 ns, had 49.
     - ``make scan-skew`` and the final stage's budget check on the release
       base (runs/release_1_2.rst)
   * - 50
     - Clock power and the power groups found clock cells by name, so the
       three buffers ahead of the register tree, which switch every cycle,
       were counted as other logic.
     - low
     - Both count cells named ``register_tree_delay*`` as clock network,
       and the power groups show the spare cells as a group of their own.
     - ``make power-groups`` on the release run's power table
   * - 51
     - The specification's clock structure, insertion delay and scan
       sections did not show the buffers ahead of the register tree or the
       spare flip-flops outside the chains, and the spare table's patch
       counts did not come from the flow's own synthesis.
     - low
     - Those sections and the table are updated.
     - reading of the specification against the release base
   * - 52
     - With the leaf slew aim of 1.1 (0.14 ns), the spare-cell placement
       gave a register tree of 2,433 buffers with 1,998 leaves, against
       2,304 and 1,837 in 1.1, and the clock network took 15.87 mW at the
       workload, over the 15.71 mW that release 1.2 was to keep. The aim
       had been chosen on 1.1's placement between 0.12 and 0.14 ns only.
     - medium
     - Three settings were studied on the release placement: the
       clustering diameter, the leaf slew aim and ``buf_2`` forced at the
       leaves. An aim of 0.16 ns gave the least estimated power, with 535
       buffers fewer and less skew, and it is the setting. The largest
       clock-pin slew grows with it, and sign-off's clocks check holds that
       to 150 ps at typical.
     - the tree study (runs/release_1_2.rst, Clock power); sign-off's power
       and clocks checks and ``make power-groups`` on the release run
   * - 53
     - At two ACS units a weight engine job took 158 to 163 busy cycles on
       ordinary bursts, and more with small pivots, against the 155 that a
       block of 160 cycles leaves. The chain waited 1 to 5 cycles at every
       block boundary from block 2 on, so the data words of a half left up
       to 23 cycles apart instead of 20.
     - medium
     - From two units the divider takes four quotient bits a cycle and the
       normalization all sixteen values at once, so the longest job, every
       pivot at its smallest, takes 149 busy cycles. The design at one unit
       synthesizes to the same netlist.
     - ``make unit-wcb2`` (pace checks at two units, six runs),
       ``make unit-engine`` (longest job against the bound) and ``make
       unit-div`` (every divisor); runs/pace_two_units.rst
