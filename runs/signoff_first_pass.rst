First whole sign-off run
========================

The first run of every sign-off check was made on the third layout of
runs/first_layout.rst (RTL of ef42e18), from a clean clone of the
repository at commit 53f8a16 with that layout's DEF, GDS and synthesized
netlist copied in. It took 32 minutes. The verdict was SIGNOFF FAIL, with
26 checks passed, three failed and the throughput goal open.

.. code-block:: text

   FAIL  crossings    5 of 8 items passed, 180 s
         fail unlisted/func: 1 crossings with no [[crossing]] entry:
         u_reg.u_apb.req (pclk) to u_reg.u_core.u_sync_req.stage (clk_core)
   FAIL  drc          3 of 4 items passed, 1906 s
         fail rule/M1.e: 3 of '5.16. M1.e Min. space of Metal1 lines ...
         is 0.22 um' at (2370.85, 130.23) in gardant_rx ...
   OPEN  goals        1 of 2 items passed
         fail bench_burst_cycles: 4228 (at most 2500)
   ERROR record       runs/signoff.csv has no row for gardant_rx

Crossings. The configuration named the APB side's state register as the
synchronized request, but the request that the core side synchronizes is
its own flip-flop ``u_reg.u_apb.req``. With no listed synchronizer out of
``pclk``, the held address and data could not be taken as qualified either.
The entry now names ``u_reg.u_apb.req``, and a rerun of the check passed 8
of 8.

DRC. The router had left Metal1 wires 0.21 um from the top edge of the
covariance store, whose Metal1 obstruction ends there, and the kit's deck
wants 0.22 um beside a wide line. The router's own checker does not see the
macro's drawn metal. The global-route stage now puts a 1 um Metal1 keep-out
around every macro, which removed the three markers and cost 0.07 ns of
setup slack (runs/first_layout.rst, run 4).

IR. The run fed both supplies over every TopMetal1 pin shape, which the
plan's review had rejected as optimistic. signoff/ir_feed.toml, written by
flow/ir_sources.py from the final DEF, now feeds them only where the chip's
horizontal TopMetal2 strap pairs are assumed to cross our stripes, every
100 um. A rerun of the check on the same layout read 0.112% (1.34 mV), well
under the 3% limit, because the TopMetal1 stripes lie every 50.4 um.

=========================  ==================  ==================
check                      first run           after the fixes
=========================  ==================  ==================
crossings                  5 of 8              8 of 8
drc                        3 markers (M1.e)    0 (run 4 layout)
ir, feed points            every pin shape     1,426 and 1,449
ir_drop_pct                not read            0.112
record                     no row              recorded by the
                                               next whole run
=========================  ==================  ==================

The goal ``bench_burst_cycles`` stays open: the locked bound is the
two-unit figure, and the design runs one ACS unit (runs/first_synthesis.rst).
The other 26 checks passed, among them bench, coverage, mutants, gatesim,
equiv, rtl, structure, slack in both modes at both corners (setup +0.408 ns,
hold +0.039 ns), electrical, clocks, power (90.2 mW over the workload's
full-load window), routing, antenna and LVS. The rtl check rests on 20,000
random cycles for 902 of 38,988 compare points in the detector's branch
metrics, as its note says. DRC ran without the kit's extra rules and
without density, as signoff/gardant_rx.toml sets.
