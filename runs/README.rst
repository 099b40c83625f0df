Runs
====

One row for each run that decided something. Figures are those of the
run's own reports; the record beside each row gives the cause and the fix.

=====================  =========  ==============  ========  =========  ==========  ========  =========  ==================
run                    commit     stage reached   WNS (ns)  TNS (ns)   hold (ns)   overflow  DRC count  area (mm2)
=====================  =========  ==============  ========  =========  ==========  ========  =========  ==================
first_synthesis (1)    8329dc0    synthesis       -1.89     -738.9     not run     not run   not run    3.940 with macros
first_synthesis (2)    8329dc0    synthesis       -2.02     -1156.5    not run     not run   not run    4.012 with macros
first_synthesis (3)    8329dc0    synthesis       -1.83     -936.5     not run     not run   not run    4.130 with macros
synthesis_sized        70cc4e6    synthesis       -1.85     -568.6     not run     not run   not run    3.636 with macros
placement              ef42e18    placement       +0.35     0.00       -0.56       not run   not run    3.895 with macros
first_layout (1)       8cf0b0f    route           +0.261    0.00       -0.003      2,230     0 router   4.262 with macros
first_layout (2)       8cf0b0f    route           +0.391    0.00       +0.053      3,002     0 router   4.262 with macros
first_layout (3)       ef42e18    route           +0.408    0.00       +0.039      421       3 (M1.e)   3.948 with macros
first_layout (4)       ef42e18    route           +0.408    0.00       +0.084      421       0 router   3.949 with macros
first_layout (5)       ef42e18    route           +0.338    0.00       +0.086      570       0          3.949 with macros
signoff_final          29d6c77    sign-off        +0.338    0.00       +0.086      570       0          3.949 with macros
idle_power             82b21e3    route           +0.484    0.00       +0.088      696       0 router   3.947 with macros
signoff_gated          c92435f    sign-off        +0.390    0.00       +0.085      696       0          3.947 with macros
eco (base)             35a91e2    sign-off        +0.390    0.00       +0.085      696       0          3.947 with macros
eco (ECO)              35a91e2    sign-off, ECO   +0.392    0.00       +0.085      not read  0          3.947 with macros
closure (base)         3ecc0b7    sign-off        +0.969    0.00       +0.025      0         0          4.005 with macros
closure (ECO)          3ecc0b7    sign-off, ECO   +0.969    0.00       +0.025      0         0          4.005 with macros
closure (base)         1472da0    sign-off        +1.232    0.00       +0.063      0         1 routing  3.999 with macros
closure (ECO)          1472da0    sign-off, ECO   +1.232    0.00       +0.063      0         1 routing  3.999 with macros
release (base)         e3c8c49    release         +1.232    0.00       +0.063      0         0          3.999 with macros
release (ECO)          e3c8c49    release, ECO    +1.232    0.00       +0.063      0         0          3.999 with macros
record (base)          d2ddb26    sign-off        +1.232    0.00       +0.063      0         0          3.999 with macros
record (ECO)           d2ddb26    sign-off, ECO   +1.232    0.00       +0.063      0         0          3.999 with macros
release (base)         3ab5d32    release         +1.232    0.00       +0.063      0         0          3.999 with macros
release (ECO)          3ab5d32    release, ECO    +1.232    0.00       +0.063      0         0          3.999 with macros
eco_wiring             aae58f7    ECO layout      +1.092    0.00       +0.060      0         0 router   3.999 with macros
first_layout_1_0_1     f522f23    global route    +0.862    0.00       +0.048      6         not run    not read
check_1_0_1 (base)     dbd9200    sign-off, part  +1.296    0.00       +0.062      0         0          4.014 with macros
release (base)         1d1867e    release         +1.296    0.00       +0.062      0         0          4.014 with macros
release (ECO)          1d1867e    release, ECO    +1.296    0.00       +0.062      0         0          4.014 with macros
scan_order (strips)    f5a5886    final, flow     +1.161    0.00       +0.062      0         0 router   4.014 with macros
scan_order (branch)    d0df81a    final, flow     +0.742    0.00       +0.049      0         0 router   4.012 with macros
sram_branch            60e6953    final, flow     +1.132    0.00       +0.060      0         0 router   3.986 with macros
branch_and_scan        f7f3013    global route    +0.828    0.00       +0.047      1         not run    not read
record_1_1 (base)      fbc6330    sign-off, part  +1.117    0.00       +0.060      0         0          3.966 with macros
record_1_1 (ECO)       fbc6330    sign-off, part  +1.117    0.00       +0.060      0         0          3.966 with macros
release (base)         56b47b7    release         +1.117    0.00       +0.060      0         0          3.966 with macros
release (ECO)          56b47b7    release, ECO    +1.117    0.00       +0.060      0         0          3.966 with macros
clock_budgets          56b47b7    final, flow     +0.953    0.00       +0.061      not run   not run    not read
setup_cause_1_1        56b47b7    sign-off, part  +0.733    0.00       +0.057      0         0 router   3.981 with macros
metal_spares (1)       a451702    metal layout    not read  not read   not read    0         1 router   not read
metal_spares (2)       488062a    sign-off, part  +1.356    0.00       +0.067      0         0          not read
metal_spares (3)       afadc00    sign-off, part  +1.356    0.00       +0.067      0         0          not read
spares_first           43ec87d    final, flow     +1.231    0.00       +0.064      0         0 router   3.991 with macros
tree_delay (H)         43ec87d+   final, flow     +1.201    0.00       +0.063      0         0 router   not read
leaf_order (I)         43ec87d+   global route    not read  not read   not read    1         not run    not read
leaf_order (J)         43ec87d+   final, flow     +0.934    0.00       +0.065      0         0 router   not read
leaf_order (K)         43ec87d+   final, flow     +0.801    0.00       +0.062      0         0 router   not read
base_1_2               2626ab5    final, flow     +0.904    0.00       +0.055      0         0 router   3.991 with macros
record_1_2 (base)      2626ab5    sign-off, part  +1.050    0.00       +0.055      0         0          3.991 with macros
record_1_2 (ECO)       2626ab5    sign-off, part  +1.051    0.00       +0.055      0         0          3.992 with macros
record_1_2 (metal)     4643e04    sign-off        +1.051    0.00       +0.055      0         0          3.991 with macros
leaf_slew_016          e6b3ab5+   sign-off, part  +1.236    0.00       +0.062      0         0 router   3.985 with macros
record_1_2 (base)      1022220    sign-off, part  +1.236    0.00       +0.062      0         0          3.985 with macros
record_1_2 (ECO)       1022220    sign-off, part  +1.236    0.00       +0.062      0         0          3.985 with macros
record_1_2 (metal)     1022220    sign-off, part  +1.236    0.00       +0.062      0         0          3.985 with macros
release_1_2 (base)     82c3196    release         +1.236    0.00       +0.062      0         0          3.985 with macros
release_1_2 (ECO)      82c3196    release, ECO    +1.236    0.00       +0.062      0         0          3.985 with macros
release_1_2 (metal)    82c3196    release, metal  +1.236    0.00       +0.062      0         0          3.985 with macros
pace_two_units (1)     d376525    synthesis       -2.04     -1054.6    not run     not run   not run    3.988 with macros
pace_two_units (2)     d376525+   synthesis       -1.95     -1215.0    not run     not run   not run    4.029 with macros
release_1_2_1 (base)   b52da37    release         +1.236    0.00       +0.062      0         0          3.985 with macros
release_1_2_1 (ECO)    b52da37    release, ECO    +1.236    0.00       +0.062      0         0          3.985 with macros
release_1_2_1 (metal)  b52da37    release, metal  +1.236    0.00       +0.062      0         0          3.985 with macros
=====================  =========  ==============  ========  =========  ==========  ========  =========  ==================

The rows of 1472da0, e3c8c49, d2ddb26 and 3ab5d32 are recorded in
runs/closure.rst (section Sign-off runs) and runs/release.rst; the release
run of 1.0 is that of 3ab5d32; "1 routing" is the one Metal1 spacing
marker of sign-off's routing check, and the area is the cell area of the
sign-off placement check plus the macros. The eco_wiring row gives the ECO
stage's own figures on its extracted wires, with its sign-off checks in
runs/eco_wiring.rst.

The rows of f522f23 to 1d1867e are recorded in runs/release_1_0_1.rst,
with the routing cause in runs/routing_marker.rst. The first_layout_1_0_1
row stopped at global route on 6 tracks of overflow at the first route,
and gives the clock-tree stage's slack; the check_1_0_1 row is the ``--only timing,layout`` run
of that section, whose routing check found no marker.

The scan_order rows are recorded in runs/scan_order.rst. They give the
flow's own figures of its final stage (``make final``, no sign-off run): the
chains of release 1.0.1 stitched by location, and the same flow with the
chains stitched by clock branch.

The rows of 60e6953 to 56b47b7 are recorded in runs/release_1_1.rst. The
sram_branch row is the flow's final stage with the SRAM clock branch and the
chains of 1.0.1; the branch_and_scan row stopped at global route on one
Metal3 track at the first route, and gives the clock-tree stage's slack. The
record_1_1 rows are the ``--record`` runs of the placement, routing, power,
size and timing checks on a build whose GDS equals the release run's.

The clock_budgets row is recorded in runs/clock_budgets.rst. It is the
final stage run again on the routed database of 56b47b7 with the scripts
that the record describes, and it gives that stage's own figures. The same
record holds the SRAM lead check, the timing models and the scan skew on
that layout.

The setup_cause_1_1 row is recorded in runs/setup_cause_1_1.rst: the 1.1
settings with the clock-tree builder's own slew aim, built from the release
build's placement, with sign-off's slack check alone (``--only slack``).

The rows from spares_first to the last record_1_2 are recorded in
runs/release_1_2.rst. The leaf_slew_016 row is a build of e6b3ab5 with the
clock tree's leaf slew aim at 0.16 ns, with sign-off's power, slack, clocks
and electrical checks (section Clock power there); its GDS equals the
release run's. The record_1_2 rows of 2626ab5 and 4643e04 hold the first
candidate's figures, those of 1022220 the figures that runs/signoff.csv
holds for the release. The release_1_2 rows are the release run of 82c3196
(runs/release_1_2.rst), in which the base and the metal revision ended
SIGNOFF PASS and the ECO SIGNOFF FAIL on its mutants check alone, which
could not start one bench run.
The rows marked 43ec87d+ are trial builds from the placement of 43ec87d
with the settings that the record gives (buffers ahead of the register
tree, Metal3 capacity, leaf order), in folders of their own. The record_1_2
rows are ``--record`` runs of the size, placement, power, timing and
routing checks, but the metal revision's of 4643e04, which is a whole
sign-off run. Those of 1022220 ran on builds whose GDS equals the release
run's.

The metal_spares rows are recorded in runs/metal_spares.rst. The first is
the metal revision's layout stage that stopped on one router marker, the
other two are ``--only frozen,goals,equiv,routing,timing`` runs on its
layout, the first of which failed its ``cells_added`` goal.

The pace_two_units rows are recorded in runs/pace_two_units.rst. They are
synthesis runs of the whole design at two ACS units, before and after the
weight engine's divider takes four bits a cycle, with the synthesis
estimate by ideal clocks. The same record holds the unit-test runs at two
units. runs/seed_study.rst records a run of the reference model alone
(``model/seed_study.py``), the stored covariance seed against the identity
seed with an interferer that changes every frame, and has no row here.

The release_1_2_1 rows are the release run of b52da37 (runs/release_1_2_1.rst),
in which all three revisions ended SIGNOFF PASS on the same GDS as the
release run of 1.2. The same record holds the equivalence proofs of the
routed netlists against the changed RTL and the extra DRC rules run after
it.
