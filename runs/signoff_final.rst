Sign-off from a clean checkout
==============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 29d6c77 with an empty build folder. It rebuilt synthesis, floorplan,
power grid, placement, clock tree, routing and the merged GDS, ran the own
checks, and then the whole sign-off run, in 38 minutes. The RTL is that of
f9d3cff and the flow that of the fifth layout in runs/first_layout.rst.

.. code-block:: text

   clock report: sinks 11919, latest 2.089 ns (slow), 0.935 ns (fast); pass
   FLUSH PASS, 8 chains (7 of 1,697 to 1,702 flops on clk_core, 139 on pclk)
   FOURSTATE PASS
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   OPEN  goals        1 of 2 items passed
   SIGNOFF OPEN gardant_rx (not signed off): 28 passed; open: goals

The crossing entry and the Metal1 keep-out of runs/signoff_first_pass.rst
cleared the two failures of the first run, and this run wrote
runs/signoff.csv.

=====================  ================  ====================
figure                 first whole run   this run
=====================  ================  ====================
verdict                FAIL              OPEN
setup, slow (ns)       +0.408            +0.338
hold, fast (ns)        +0.039            +0.086
DRC markers            3 (M1.e)          0
IR drop (%)            not fed at        0.114 (VDD),
                       crossings         0.086 (VSS)
power, workload (mW)   90.18             90.24
=====================  ================  ====================

Open and unchecked:

* ``goals:bench_burst_cycles``: 4,228 cycles against the locked 2,500, the
  two-unit bound. At one ACS unit the specification's bound is 4,400.
* Idle power, measured afterwards by ``make idle-power`` on the same RTL and
  flow: 22.4 mW idle against 84.3 mW at full load (typical corner), 26.6%
  against 15%. About 2,745 flip-flops outside the root clock gate take every
  clock edge while idle (slot-buffer wrappers 1,120, register file 886,
  capture 319, scheduler 180, store wrappers 130), and synthesis inferred
  only 14 clock gates for them.
* DRC ran without the kit's extra rules and without density. The SRAMs are
  black boxes to DRC and LVS.
* The rtl check rests on 20,000 random cycles for 902 of 38,988 compare
  points (the detector's branch-metric errors), as its note says.
* The kit's SRAM Liberty gives ``A_DOUT`` a maximum capacitance that the timer
  reads as zero, so repair puts a ``sg13g2_buf_1`` on each of the 640 read
  data pins. The worst setup path is such a read (``u_sb[5]`` ``A_DOUT[47]``).
* Mutants that no port can show are listed in tb/README.rst.

Straps over a mirrored macro
----------------------------

.. image:: cvs_straps.png

The covariance store ``u_cvs`` is placed MX with its pins up. Its Metal5
straps (red, east to west) start 8 um from the pin edge, so a pair lies
within the 38 um in which the short ``VDD!`` pins end, and the grid check
found every supply pin of all ten macros connected. The picture comes from
``make strap-picture`` on the fifth layout of runs/first_layout.rst, made
by the same RTL and flow.
