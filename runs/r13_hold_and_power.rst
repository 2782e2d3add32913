Run r13: hold buffers and workload power by class
=================================================

This record breaks down two figures of r13's signed-off database: the 8,869 hold buffers that the flow inserted
(8,112 in the repair after the clock tree for 6,782 endpoints, 757 in the repair after global routing for 754
endpoints, as the stage logs count them) and the 118.5 mW that sign-off reports on the workload. No flow stage and no
sign-off check ran. Two reports were added for it, ``make hold-classes`` and ``make power-classes``, both reading copies
of r13's databases.

Hold endpoints and their buffers
--------------------------------

``make hold-classes`` times the clock tree database (``4_1_cts``) with its 8,112 hold buffers taken out, their loads
joined to their inputs, with placement parasitics. That is the database that the repair after the tree started from,
apart from the legalization after it. Each session loads one corner and one set of constraints (the flow constraints,
func and shift), and lists every endpoint under the repair's 15 ps margin with the class of its worst path, its slack
and the launch-to-capture clock skew (capture clock arrival less launch clock arrival). Each hold buffer of the final
database is traced forward, through other hold buffers and logic, to the register, SRAM and port pins it serves, and
counts for the class of the worst of those endpoints.

The fast corner holds nearly all of it. In func mode 6,722 endpoints were under the margin at FF (953 under zero),
against 293 at SS (141 under zero, all but one at ports). The flow constraints, which the repair used, gave 6,727 at
FF with every SS endpoint among them, 55 fewer than the repair counted (the database was legalized after the
repair). Shift mode gave exactly the endpoints of the flow constraints at both corners.

==========================  ================  ============  ==============  ==============
class (capture clock)       endpoints under   hold buffers  slack before    skew median /
                            15 ps (under 0)   CTS / GRT     worst / median  worst (ps)
==========================  ================  ============  ==============  ==============
scan chain, core            3,882 (153)       3,992 / 510   -17.3 / +13.1   +1.1 / +16.2
register to register, core  1,633 (73)        1,462 / 232   -8.8 / +10.6    -0.4 / +13.6
register to SRAM, core      613 (405)         1,305 / 4     -20.6 / -4.3    +5.7 / +17.6
register to SRAM, lanes     202 (177)         699 / 0       -20.2 / -13.2   -14.6 / -10.7
port to register, lanes     129 (128)         384 / 0       -16.7 / -13.7   +12.2 / +14.8
scan chain, lanes           207 (1)           178 / 8       -0.2 / +13.2    -18.8 / -12.6
scan chain, ring            39 (0)            40 / 2        +5.5 / +12.4    -14.6 / -10.1
port to register, core      8 (8)             28 / 0        -34.2 / -27.3   +33.3 / +40.4
port to register, ring      9 (8)             22 / 1        -21.8 / -14.7   +25.0 / +26.9
register to register, lane  0                 2 / 0
all                         6,722 (953)       8,112 / 757
==========================  ================  ============  ==============  ==============

Endpoints, slacks and skews are at FF in func mode, before any hold repair. Buffers come from the summary across the
six views (``flow/hold_classes.py``, printed under What was run): every hold buffer of the final database counts once,
by the worst endpoint it serves in any view. The 757 of the later repair mostly serve endpoints that were over the
margin here and fell under it with the global routes. No path from an SRAM output or to an output port came under the
margin in any view. At SS only ports fail (140 of 145 endpoints, worst -32.1 ps at a core scan input), and the core
chains have 116 links under the margin with a median skew of -6.8 ps. ``hold_classes_func_fast.txt``::

    clock                  kind                 endpoints failing cts_buf grt_buf  worst_ps median_ps  skew_med  skew_max
    core_clk               scan_chain                3882     153    3837      33     -17.3      13.1       1.1      16.2
    core_clk               register_to_register      1633      73    1383       8      -8.8      10.6      -0.4      13.6
    core_clk               register_to_sram           613     405    1305       4     -20.7      -4.3       5.7      17.6

We see four causes, and a fix for each:

* The repair's margin (core chains and core register to register, 6,196 buffers, 70%). The median core chain link
  passed hold by 13.1 ps before the repair, and its median skew was 1.1 ps. A flop's QN wired straight to the next
  SI gives about 13 ps at FF with the placement estimate, so the 15 ps margin (``HOLD_SLACK_MARGIN``) asks a buffer
  for nearly every link, and the same holds for direct register-to-register moves (median 10.6 ps). In the flow
  constraints 397 chain links and 132 register pairs are under 5 ps, against 3,882 and 1,633 under 15 ps. A 5 ps
  margin for the repair after the tree, the ECO stage's own, would leave about 5,000 fewer buffers, if the repair
  after global routing and the ECO swaps keep sign-off's hold above zero (today +8.3 ps at FF). That must be tried
  in a flow run.
* Skew between chain neighbours. Only 141 core links have more than 5 ps of skew, and 153 fail outright. Ordering
  each chain by clock leaf after the tree would remove those, about 150 buffers.
* The SRAM views' hold (2,008 buffers, 23%). Every SRAM view sets a flat 50 ps hold at every input, so with the
  8 ps uncertainty and the margin a flop needs about 75 ps from its clock edge to the pin at FF, about three buffers
  an endpoint. The lane register files miss by 15 to 20 ps although their write clock comes 11 to 15 ps before the
  flops' clock. Taking the SRAM clock pins about 40 ps earlier in the tree (the clock tree hook places their
  buffers) would remove most of these, at the cost of 40 ps of setup on the register-to-SRAM paths, which was not
  timed here. A real macro view with a smaller hold would remove them as well.
* Minimum input delay (431 buffers, 5%). The constraints give every input a minimum delay of 0 from the mean clock
  arrival, and the first register's clock comes 12 to 40 ps after that mean at FF, so each input register needs about
  three buffers. The limit is the specification's. Input registers on an earlier tree branch, within the port
  register skew limit, would save most of them.

Workload power
--------------

``make power-classes`` computes the workload power of the final database as sign-off does: typical views, the
extracted parasitics of the final stage (sign-off's TT extraction differs from ``6_final.spef`` only in its date
line), the activity file of the whole sign-off run on r13 and the SRAMs' stated power added to their Liberty power.
Each instance is classed by the clock tree trace (buffers, inverters and gates reached from a clock port), by name
(``hold*``) or by cell (SRAM, register, other). The switching power of each clock tree cell is the power of the clock
net it drives, split by that net's wire and pin capacitance.

=====================================  =========  ==========  ======
class                                  cells      power (mW)  share
=====================================  =========  ==========  ======
clock buffers and inverters            3,053      6.02        5.2%
clock tree dummy loads                 173        0.04
clock gates                            380        0.16        0.1%
clock nets, wire                                  1.07        0.9%
clock nets, sink pins                             2.99        2.6%
registers                              22,238     10.48       9.0%
combinational logic and other buffers  58,137     3.13        2.7%
hold buffers                           8,869      0.36        0.3%
SRAMs, Liberty                         16         54.26       46.6%
SRAMs, stated power                    16         38.00       32.6%
total                                             116.51
sign-off                                          118.48
=====================================  =========  ==========  ======

The classes add up to 116.51 mW, 1.97 mW (1.7%) under sign-off's 118.48 mW. The report reads the func constraints
for loads and drivers and so defines the clocks, which sign-off's power session does not. 96.5% of the pins then keep
the workload's activity (sign-off: 100%), and the rest, which are clock pins, take the rate of the constraints'
periods. The workload file gives the lane clocks 9.43e8 transitions per second where the 2,883.5 ps period gives
6.94e8, and at 1.345 pJ a transition that alone is 1.34 mW on the four register file write clocks. The per-instance
table of sign-off's own run differs in the same places: SRAMs 1.43 mW, clock tree 0.29 mW and registers 0.23 mW
higher. The split above is therefore within 2% of sign-off's, and the lane clock classes are the low ones.
``power_classes.txt``::

    class                                        cells internal_mw switching_mw leakage_mw   total_mw   share
    clock buffers and inverters                   3053      5.903      0.000      0.119      6.022    5.2%
    registers                                    22238      9.806      0.607      0.063     10.476    9.0%
    SRAMs, Liberty                                  16     52.201      0.000      2.062     54.264   46.6%
    total                                            -                                     116.512
    sign-off figure 118.480 mW, difference -1.968 mW

The SRAMs are four fifths of the figure, and the clock is most of the rest:

* SRAM clocks (54.3 mW Liberty, 38.0 mW stated). The SRAM views charge 1.345 pJ for every clock edge, so each
  core-clocked macro costs 3.03 mW in every cycle whether or not it is enabled, and sign-off adds the stated power
  (8 x 3.0, 4 x 2.0 and 4 x 1.5 mW) on top. In the workload the client buffer banks are enabled in 5.3% of the
  cycles, the deskew queues never (no lane is bonded) and the elastic buffer read port in 39.6%. A clock gate at each
  SRAM clock pin, enabled by the macro's own enable, would save about 22.9 mW (client banks), 12.1 mW (deskew queues)
  and 7.3 mW (elastic buffer reads), 42 mW as sign-off counts it. The stated 38 mW does not depend on activity.
* Clock tree (10.3 mW). Of the 3,053 tree buffers (all SLVT), 1,539 are BUFx12 at 7.3 mW with their nets and 1,502
  are BUFx4f delay buffers at 2.3 mW that balance every leaf to the latest gated one. A tree whose gated leaves need
  less padding and whose leaves use smaller buffers would save part of both. We give no figure without a tree run.
* Register clock pins (about 8 mW of the registers' 10.5 mW, estimated from registers whose output never toggles).
  A one-off count on sign-off's instance table and activity file found 4,720 core registers clocked at the full rate,
  2,618 of which change their output in under 1% of the cycles (3.6 mW), 1,884 of them with an enable that synthesis
  made a feedback multiplexer. Clock gates for those groups would save most of the 3.6 mW and the power of the leaf
  nets behind them.
* Hold buffers cost 0.36 mW. Their cost is area and placement, not power.

What was run
------------

Every session ran on copies of r13's databases, at two threads, one corner a session:

* ``make -o final power-classes POWER_RUN=<r13's whole sign-off run>`` once, in 4 minutes.
* The six sessions of ``make hold-classes`` (flow, func and shift, at SS and at FF), each started on its own with the
  target's command line for ``flow/hold_classes.tcl``, in 2.5 to 17 minutes (shift mode at FF took the longest). The FF session in func mode traced the buffers in ``5_1_grt``
  rather than ``6_final``, which holds the same 8,869 hold buffers, since the ECO stage changed no cell.
* Both reports stop on a missing input, for example ``make -o final power-classes POWER_RUN=<no such folder>``::

      [ERROR FLW-0971] POWER_ACTIVITY names .../no_such_run/activity/activity.tcl, which does not exist.

  and ``make -o final hold-classes HOLD_BEFORE=4_2_no_such_stage`` failed all six sessions with FLW-0961.

Not run
-------

No flow stage ran and no fix was tried, so every saving above is an estimate. The SS session in the flow
constraints first ran with an earlier version of the script, whose skew column was wrong, and was repeated later
with the final one, after which the summary across views (``flow/hold_classes.py``) ran. Its counts agree with the
tables above::

    flow   both        6727
    func   both        6722
    shift  both        6727

    hold buffers by the views whose endpoints they serve
    needed in                   cts    grt
    func and shift             7864     46
    shift only                    3      0
    no view                     245    711

The 245 and 711 buffers serve endpoints that were over the margin in every view before the repair. The hold timing uses placement
parasitics on a database from which buffers were removed, so it stands for what the repair after the tree saw, not
for sign-off, and the buffers of the repair after global routing are classed by endpoints that were not timed with
global-route parasitics. Tracing through logic over-counts the endpoints of 24 buffers that sit ahead of logic with a
fanout over 20 (one reaches 3,542 endpoints). The register clock-pin figure is an estimate that also averages in registers whose clock is
stopped, so it reads low, and every SRAM figure rests on the typical-only SRAM views. A version of the power report
that removed the clocks after the tree trace, so that every clock pin keeps the workload's rate as in sign-off,
crashed the timer (a port delay still referred to a register clock pin) and was set aside.
