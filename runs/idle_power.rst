Idle power
==========

The idle-power check compares standard-cell power in two windows of the
workload run (idle: capture running, no burst in process; full load: the
chain busy), on the final netlist with its extracted parasitics at the
typical corner. The limit is 15% of full load.

Cause
-----

On the final layout of 29d6c77 the check read 26.6%. Idle power per
instance (the same run, summed by hierarchy) put most of it in flip-flops on
the ungated branch of ``clk_core`` that take every clock edge while holding
their value:

=====================================================  ========  =========
bank                                                   bits      idle mW
=====================================================  ========  =========
slot-buffer holding registers                          592       2.61
macro read registers of the slot buffers               512       2.23
register file: thresholds, last headers, counts        768       3.33
other configuration registers and bridge read data     88        0.38
store wrappers' read registers                         128       0.56
burst queue entries and start descriptor               128       0.56
capture state                                          128       0.50
=====================================================  ========  =========

Synthesis keeps every register under its source name, and then leaves a
kept register's enable as a multiplexer, so it had inferred only 14 gates,
all on enables that come from ports.

Fix
---

Commit b8bee27 gives each of these banks its own clock gate in the RTL,
33 in all (the specification's section Clock structure lists them). The
registers keep their enables behind the gates, so the function is unchanged
and the bench figures stayed the same (burst 4,228 cycles, latency 35,264).

Result
------

``make idle-power`` on the final layout of 82b21e3 (standard cells only,
SRAMs taken out). The same command on a rebuild of c92435f, whose RTL and
flow are those of 82b21e3, gave the same figures to the last digit
(9.165 of 70.949 mW, 12.92%):

=====================  ===============  ===============
                       29d6c77          82b21e3
=====================  ===============  ===============
idle                   22.4 mW          9.17 mW
full load              84.3 mW          70.9 mW
ratio                  26.6%            12.9%
sequential, idle       12.2 mW          2.16 mW
clock tree, idle       5.79 mW          2.48 mW
=====================  ===============  ===============

Full load fell too, because the same banks took the clock in every cycle of
the chain's work as well. What takes the clock in idle now is the capture
input and write registers (one sample a cycle in the workload's feed), the
interrupt status, the scheduler's control and the synchronizers. Of the idle
figure, 4.5 mW is combinational, most of it the capture write bus to the
eight slot buffers and the hold cells on it.

Not checked: the windows come from the workload run only, whose feed is one
sample a cycle, so idle at a real sample rate (one sample in about 350
cycles) would be lower still. No other workload was measured.
