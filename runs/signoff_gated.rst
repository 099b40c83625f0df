Sign-off after the bank clock gates
===================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit c92435f with an empty build folder and an empty home folder. It
rebuilt synthesis, floorplan, power grid, placement, clock tree, routing and
the merged GDS, ran the own checks, and then the whole sign-off run
(1,757 s). The RTL is that of b8bee27, with the 33 bank clock gates of
runs/idle_power.rst, and the flow is that of 82b21e3, with the ECO room
under the channel store's write-data pins. The final DEF was byte for byte
the one of a second build of the same commit in the working checkout.

.. code-block:: text

   utilization 56.1% (cells 1592053 um2, macros 2354852 um2)
   eco room: 8821 um2 free of 8821 um2 of rows in 2367.0 2033.6 3144.9 2045.0 um
   sinks 11919, earliest 1.782 ns, mean of the registers 1.951 ns, latest 2.054 ns at u_sb[5].u_buffer.hold_data[13]$_DFFE_PP_/CLK
   port registers 238, 1.877 to 2.031 ns, skew 0.154 ns, furthest from the mean 0.079 ns
   sinks 11919, earliest 0.791 ns, mean of the registers 0.873 ns, latest 0.930 ns at u_sb[2].u_buffer.u_sram.rdata[43]$_DFFE_PP_/CLK
   FLUSH PASS, 8 chains
   FOURSTATE PASS
   IDLE_POWER idle_mw 9.165 load_mw 70.949 ratio_pct 12.92 limit_pct 15.00
   PASS  slack        39 of 39 items passed, 487 s
   PASS  drc          3 of 3 items passed, 1757 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN gardant_rx (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed, and idle power is now within its limit, so its
row left signoff/pending. The run rewrote runs/signoff.csv.

=====================  ======================  ======================
figure                 29d6c77                 c92435f (this run)
=====================  ======================  ======================
verdict                OPEN (goals)            OPEN (goals)
setup, slow (ns)       +0.338                  +0.390
hold, fast (ns)        +0.086                  +0.085
DRC markers            0                       0
IR drop, VDD and VSS   0.114%, 0.086%          0.097%, 0.101%
power, workload (mW)   90.24                   77.00
idle power             26.6% (own check,       12.9%
                       ef42e18's layout)
synthesized cells      89,911                  89,902
mutants, all/control   26 of 30, 18 of 20      28 of 30, 17 of 20
coverage, lines/br.    99.6%, 99.0%            99.7%, 99.0%
=====================  ======================  ======================

The worst setup path is still an SRAM read into its wrapper's register
(``u_sb[7]`` ``A_DOUT[52]``, +0.390 ns). The worst hold is ``apb_psel`` into
its input register at the fast corner (+0.085 ns).

Open and unchecked:

* ``goals:bench_burst_cycles``: 4,228 cycles against the locked 2,500, the
  two-unit bound. At one ACS unit the specification's bound is 4,400.
* DRC ran without the kit's extra rules and without density. The SRAMs are
  black boxes to DRC and LVS.
* The rtl check rests on 20,000 random cycles for 886 of 38,991 compare
  points (the detector's branch-metric errors), as its note says, and
  compares only with ``scan_en`` and ``test_mode`` low.
* The kit's SRAM Liberty gives ``A_DOUT`` a maximum capacitance that the timer
  reads as zero, so repair puts a ``sg13g2_buf_1`` on each of the 640 read
  data pins.
* Of the five mutant survivors, tb/README.rst explains why no top-level port
  shows them. The estimator's unit test fails on survivor 90 (the write-back
  tail that skips word 12); the other four have no test that fails on them.
* Global routing ends with an overflow of 696 tracks, which detailed
  routing clears (0 violations).
