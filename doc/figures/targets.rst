.. Written by flow/release_figures.py from the release run of b52da37.
   Run it again after a release run instead of editing this file.

.. list-table:: Release run of b52da37 (base GDS ``2de9313c``, ECO GDS ``dbd41ed8``, metal GDS ``bb07b853``)
   :header-rows: 1
   :widths: 28 14 18 18 18 22

   * - target (hand-off sheet)
     - limit
     - base
     - ECO
     - metal
     - source
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 31 checks passed
     - sign-off, ``--release``
   * - core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.30 ns uncertainty
     - slack >= 0
     - +1.236 ns
     - +1.236 ns
     - +1.236 ns
     - sign-off ``setup_slack_func_slow_*``
   * - hold at slow and fast, 0.05 ns uncertainty, modes func and shift
     - slack >= 0
     - +0.062 ns
     - +0.062 ns
     - +0.062 ns
     - sign-off ``hold_slack_ns``
   * - shift mode at 25 MHz: setup, hold, recovery, removal
     - slack >= 0
     - +4.755, +0.062, +21.369, +0.087 ns
     - +4.755, +0.062, +21.369, +0.087 ns
     - +4.755, +0.062, +21.369, +0.087 ns
     - sign-off slack, items ``*/shift/*``
   * - APB clock 50 MHz, asynchronous; modes func and shift
     - timed, bounded crossings
     - pass
     - pass
     - pass
     - sign-off slack, crossings, constrained
   * - port budgets (4.5, 5.0 and 8 ns)
     - as locked
     - pass, sdc 23 of 23
     - pass, sdc 23 of 23
     - pass, sdc 23 of 23
     - sign-off sdc
   * - electrical: slew, load, fanout, a buffer at each port
     - no miss
     - pass, electrical 19 of 19
     - pass, electrical 19 of 19
     - pass, electrical 19 of 19
     - sign-off electrical
   * - full scan, eight chains
     - every chain shifts
     - 6 x 1,702, 1 x 1,697 and 1 x 139 flip-flops, FLUSH PASS
     - 6 x 1,702, 1 x 1,697 and 1 x 139 flip-flops, FLUSH PASS
     - 6 x 1,702, 1 x 1,697 and 1 x 139 flip-flops, FLUSH PASS
     - ``make scan-flush``, ``flush.log``
   * - hold cells on paths into the SRAMs
     - 1,000 (specification, Memories)
     - 3
     - 3
     - 3
     - final stage, ``hold_cells.rpt``
   * - hold cells on scan-shift paths
     - 50 (specification, Scan)
     - 31
     - 31
     - 31
     - final stage, ``hold_cells.rpt``
   * - hold cells, all
     - \
     - 134
     - 134
     - 134
     - final stage, ``hold_cells.rpt``
   * - SRAM clock lead over the registers at its pins
     - 0.79 to 3.40 ns slow, 0.33 to 1.70 ns fast
     - 1.048 to 1.632 ns slow, 0.458 to 0.670 ns fast
     - 1.048 to 1.632 ns slow, 0.458 to 0.670 ns fast
     - 1.048 to 1.632 ns slow, 0.458 to 0.670 ns fast
     - ``make own-checks``, ``A_CLK`` lines
   * - outline
     - 7,152,000 um2
     - die 3,158.4 x 2,264.22 um (7,151,312 um2)
     - die 3,158.4 x 2,264.22 um (7,151,312 um2)
     - die 3,158.4 x 2,264.22 um (7,151,312 um2)
     - sign-off placement, goals
   * - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
     - no signal above Metal5
     - pass, routing 6 of 6
     - pass, routing 6 of 6
     - pass, routing 6 of 6
     - sign-off routing
   * - ECO and metal revision: frozen macros, pins, grid and clock tree; cells added
     - 150 (ECO), 0 (metal revision)
     - \
     - 47 added; frozen 8 of 8; 64 nets rerouted (goal 64)
     - 0 added; frozen 10 of 10; 136 nets rerouted (goal 136)
     - sign-off frozen, goals
   * - ECO and metal revision proved equal to the changed RTL
     - \
     - \
     - pass, equiv 6 of 6
     - pass, equiv 6 of 6
     - sign-off equiv, ``make eco-equiv``, ``make metal-equiv``
   * - static IR drop per rail
     - 3%
     - VDD 0.073%, VSS 0.069%
     - VDD 0.073%, VSS 0.069%
     - VDD 0.073%, VSS 0.069%
     - sign-off ir, items ``drop/VDD``, ``drop/VSS``
   * - core-clock insertion delay, latest sink
     - 3.0 ns at slow
     - 2.525 ns slow, 1.068 ns fast
     - 2.525 ns slow, 1.068 ns fast
     - 2.525 ns slow, 1.068 ns fast
     - ``make own-checks``, ``sinks`` lines
   * - port skew, clk_core at slow
     - 0.5 ns
     - 0.098 ns
     - 0.098 ns
     - 0.098 ns
     - sign-off clocks, ``port_skew/func/slow_*/clk_core``
   * - clock-pin slew at typical
     - 150 ps
     - 93.3 ps
     - 93.3 ps
     - 93.3 ps
     - sign-off ``clock_slew_ps``
   * - idle standard-cell power against full load
     - 15%
     - 9.92% (6.719 of 67.715 mW)
     - 9.92% (6.719 of 67.715 mW)
     - 9.92% (6.719 of 67.713 mW)
     - ``make idle-power``, ``IDLE_POWER`` line
   * - power at the workload, typical; clock network
     - \
     - 73.82 mW; 15.00 mW
     - 73.86 mW; 15.00 mW
     - 73.86 mW; 15.00 mW
     - sign-off ``power_mw``, ``clock_power_mw``
   * - burst throughput at one ACS unit
     - 4,400 cycles
     - 4,228 cycles
     - 4,228 cycles
     - 4,228 cycles
     - sign-off ``bench_burst_cycles``
   * - soft bits of eight carriers within 400 us
     - 40,320 cycles
     - 35,264 cycles
     - 35,264 cycles
     - 35,264 cycles
     - sign-off ``bench_latency_cycles``
   * - size
     - 270,000 logic cells (180,000 planned)
     - 89,199 synthesized, 83,347 logic
     - 89,753 synthesized, 83,801 logic
     - 89,753 synthesized, 83,801 logic
     - sign-off ``synth_cells``, ``logic_cells``
   * - DRC (without the kit's extra rules), LVS, antennas
     - no marker
     - pass, drc 3 of 3; pass, lvs 12 of 12; pass, antenna 1 of 1
     - pass, drc 3 of 3; pass, lvs 12 of 12; pass, antenna 1 of 1
     - pass, drc 3 of 3; pass, lvs 12 of 12; pass, antenna 1 of 1
     - sign-off drc, lvs, antenna
   * - testbench, coverage, mutants, gate simulation
     - as locked
     - pass: lines 99.7%, branches 99.3%, mutants 100.0% and 90.0%
     - pass: lines 99.7%, branches 99.2%, mutants 100.0% and 90.0%
     - pass: lines 99.7%, branches 99.2%, mutants 100.0% and 90.0%
     - sign-off bench, coverage, mutants, gatesim
   * - committed views equal the rebuilt ones
     - Liberty within 1%, others exact
     - pass, rebuilt 5 of 5
     - pass, rebuilt 5 of 5
     - pass, rebuilt 5 of 5
     - sign-off rebuilt
