Runs
====

One row per flow run. WNS and TNS are setup at the slow corner for core_clk (the other clocks
have over 1.4 ns of slack in every run so far), from the last stage reached. Hold, overflow and
DRC are blank until a run reaches the clock tree and routing. For r06 the figures are sign-off's
on its final database (hold is the shift-mode miss at the core reset pin, DRC the router's
count), and for r08 they are from global route, with the count of its second detailed route.
For r09, r10 and r12 they are sign-off's (every timing item passed), with the router's DRC
count.
``runs/signoff.csv`` holds the figures that ``signoff run signoff/cbr_demap.toml --record``
wrote on r16, one whole run on its final database, after the RTL change moved them. Before
that it held r12's, whose second whole run gave SIGNOFF PASS. r13 is ``make signoff NUM_CORES=12`` from a clean checkout, which
rebuilt r12's database exactly and passed sign-off with that file compared. r14 synthesized the
design at ``CHANNEL_WIDTH`` 16 and stopped there, so its instances are synthesized cells. For r15
the timing figures are the ECO's own before its repair, and DRC is the router's count when it
stopped. Every run before r16 was made before the RTL change of f734515. r16's figures are
sign-off's, which failed only on the clock slew of one ring flop. r18 stopped at the clock
tree, with the flow's setup estimate from the clock script (placement parasitics). r19 is
built from the repaired RTL of 2d85989, and its figures are sign-off's (instances: 92,295
logic cells, 6,078 taps and 16 macros). r20 is the same command from a clean checkout of
d5fb0b4, whose testbench holds new reset-value checks, and it repeated r19's database and
every sign-off figure.

=====  ========  =====================  ==========  ==========  ======  ========  ======  =============================  =======================
run    commit    stage reached          WNS (ps)    TNS (ps)    hold    overflow  DRC     instances / area (um2)         record
=====  ========  =====================  ==========  ==========  ======  ========  ======  =============================  =======================
r01    ed0abe0   detailed placement     -8.8        -14.7       n/a     n/a       n/a     125,293 / 50,386 core          r01_first_placement.rst
r02    49fd5c9   detailed placement     +75.1       0.0         n/a     n/a       n/a     84,515 / 39,876 core           r02_fc_shrink.rst
r03    fcb462a   clock tree             +2.7        0.0         +12.2   0         n/a     98,241 / 39,876 core           r03_scan_and_clock_tree.rst
r04    fcb462a   detailed route, cut    n/a         n/a         n/a     0         n/a     98,241 / 39,876 core           r04_unbuffered_scan_enable.rst
r05    fc40672   clock tree             +5.9        0.0         +10.3   n/a       n/a     39,876 core                    r05_flow_constraints.rst
r06    5f676e0   whole sign-off         -5.8        -5.8        -25.0   0         0       98,492 / 39,876 core           r06_first_detailed_route.rst
r07    d796adf   global route           +10.8       0.0         +12.7   0         n/a     39,876 core                    r07_core_clock_trunk.rst
r08    4f3c14e   detailed route         +1.5        0.0         +28.9   0         0       39,849 core                    r08_first_full_pass.rst
r09    1666379   whole sign-off         +19.6       0.0         +6.3    0         0       97,257 / 39,849 core           r09_eco_and_signoff.rst
r10    6959fe8   whole sign-off         +14.4       0.0         +8.4    0         0       97,039 / 39,849 core           r10_grid_and_clock_leaves.rst
r11    b0592ca   clock tree, stopped    n/a         n/a         n/a     n/a       n/a     39,849 core                    r11_gate_leaves_trial.rst
r12    8b11e70   sign-off PASS          +20.1       0.0         +8.3    0         0       98,944 / 39,849 core           r12_gate_leaves_beside.rst
r13    813a1c9   sign-off PASS          +20.1       0.0         +8.3    0         0       98,944 / 39,849 core           r13_clean_make_signoff.rst
r14    93d7de5   synthesis              n/a         n/a         n/a     n/a       n/a     100,254 synthesized cells      r14_width16_synthesis.rst
r15    16ef822   ECO detailed route,    +20.1       0.0         +8.2    n/a       254     98,944 + 29 hold buffers       r15_eco_new_cells.rst
                 stopped twice
r16    f734515   whole sign-off, FAIL   +17.2       0.0         +8.5    0         0       101,911 / 39,849 core          r16_release_candidate.rst
r17    (trial)   clock tree only        n/a         n/a         n/a     n/a       n/a     r16's placement                r17_branch_sinks_trial.rst
r18    837568b   clock tree (trial)     +1.8        0.0         n/a     n/a       n/a     its own placement              r18_clock_gate_drive.rst
r19    2d85989   sign-off PASS          +24.1       0.0         +5.9    0         0       98,389 / 39,849 core           r19_new_layout.rst
r20    d5fb0b4   sign-off PASS          +24.1       0.0         +5.9    0         0       98,389 / 39,849 core           r20_bench_reset_checks.rst
=====  ========  =====================  ==========  ==========  ======  ========  ======  =============================  =======================
