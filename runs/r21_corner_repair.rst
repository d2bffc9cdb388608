=====================================================================
r21: the ECO's corner-spacing faults mended by a repair stage
=====================================================================

The functional ECO's 29 corner-to-corner faults (run r20) mended on the
routed database by a scripted stage, flow/eco_corner.tcl, which lengthens
the rerouted net's line end at each of the router checker's markers, and
the ECO signed off again.

Machine and start
-----------------

The machine of r20 (2.0 GHz cores, 15 of them, 47 GiB). The checkout was
new at commit ac75f05 and build/ was linked again to r20's build folder,
whose base and ECO databases were built from the flow inputs of c73a896
(the ECO route of cd30a50, whose routing is r19's). From c73a896 to
ac75f05 the flow inputs changed only in flow/eco_route.tcl (the checker's
procedures, which the route does not call, and the list of routed nets
that it writes), eco/physical.mk and the Makefile (targets), so the
databases were kept: the build folder's files got dates after the
checkout's, in their own order, and only the stages after the ECO route
ran again. That first run took the route's parasitics (function/
patched.spef) as they were, and r20's stopped routing sessions had
written that file after the route: see Timing. After the shared ECO
procedures were tidied (commit 7297457, which changed
flow/eco_route.tcl), the route and every stage after it ran again, and
the figures below are that second run's where it says so.

The places
----------

The GDS of r20's ECO layout, read around each fault with KLayout: at
every place two line ends on neighbouring tracks (18 nm apart across the
track) stop short of each other along it, 3 nm apart at seven of the M2
places and 8 nm at one, 0, 2 or 3 nm on M3; at the M2 places each end
reaches 5 or 10 nm past its via. The router's checker counts a corner pair as a fault
when both its x and its y distance are under 20 nm; the kit's deck
(M2.S.6, M3.S.6) when the diagonal is. Shortening an end would need 20
nm along the track for the router's rule, more than the end caps hold;
lengthening it by 1 to 9 nm, until it overlaps the other end by 1 nm,
puts the two ends side by side at the track spacing, where neither rule
sees a corner pair. The routed database is r20's first route
(function/patched.odb, routed as r19's), and the faults are the 29 of
r20's report (runs/r20_corner_spacing.rst).

The repair stage
----------------

flow/eco_corner.tcl runs in a session of its own after the ECO's slew and
hold stages, on 6_1_fill.odb. It reads the nets that the ECO's stages
routed (function/corner_nets.txt: the route's 99, and any that the split
and hold stages route), runs the router's checker on them
(eco_check_rerouted, a marker counting only when a check in a box of 3
um around it shows it again), and at each corner-spacing marker adds a
patch (a RECT in the routed net's wiring) that lengthens the routed
net's end along its track across the marker and 1 nm beyond; the held
net's wiring stays as it was. The next pass, a fresh session again,
checks the result. The make recipe runs at most three passes and fails
unless one finds no marker; a pass stops, writing nothing, on a marker of
another rule, on an end of a routed net that it cannot find at a marker,
and on a place that an earlier pass patched (ECO_PATCHES).

``make eco-flow`` (slew and hold stages, repair, final report, GDS,
picture), 04:47 to 05:07 (20 min), build/flow/function/corner_1.log and
corner_2.log::

   [INFO FLW-0996] checker on the rerouted nets: 29 markers, 0 not shown again in a box of their own, 447 between held nets only
   [INFO FLW-0946] corner repair: 29 patches
   [INFO FLW-0996] checker on the rerouted nets: 0 markers, 0 not shown again in a box of their own, 447 between held nets only
   [INFO FLW-0927] corner repair: no checker marker on the routed nets, database left as it is

The 29 patches lengthen 24 nets: on M2 seven ends by 4 nm and one by 9
nm, on M3 three by 1 nm, five by 3 nm and thirteen by 4 nm. Each pass
took about 3 minutes. The 447 markers between held nets only are the
base's, at the edges of the checker's tiles in so wide a box (r20). The
slew and hold stages found no pin over its slew limit at either corner, and in
this first run swapped no cell for hold (see Timing).

The second run, ``make eco-flow`` at commit 7297457, 06:50 to 07:31:
the route gave function/patched.odb equal, byte for byte, to the first
(99 nets, 0 router violations in one round); the hold stage swapped one
cell in FUNC_SYS (place10838, BUFx5 LVT to RVT, endpoint
u_core/u_context/u_ram/u_bank1/wdata_in[11] at 2.8 ps), as r19's did;
the repair's two passes gave the same 29 markers, the same patch file,
and then none. The final database's DEF differs from the first run's in
that one cell's master alone.

Three of the places (on M2 at (55.50, 104.89) and (69.29, 68.13) um, on
M3 at (51.50, 76.31) um), drawn from the
final GDS by flow/picture_corner.py, 0.16 um a side: the patched metal,
the vias as dark outlines and the patch in red, each lengthened end now
reaching 1 nm past the end on the track beside it:

.. image:: pictures/r21_corner_repair.png
   :width: 90%

The whole layout's picture is unchanged, byte for byte, from r19's and
r20's (runs/pictures/r20_eco.png) in both runs; the ECO views that
``make eco-views`` built from the first run's repaired database are byte
for byte the committed ones (views/eco), and the second run's sign-off
found them rebuilt the same (its rebuilt check).

Checks
------

``make check-corner-spacing`` on the ECO's final GDS::

   M2: 329218 polygons, 0 corner pairs under 20 nm
   M2: 0 line-end gaps under their spacing; not judged: none
   M3: 229966 polygons, 0 corner pairs under 20 nm
   M3: 0 line-end gaps under their spacing; not judged: 5679 medium-to-side pairs
   corner spacing PASS: 0 violations

``make eco-route-check`` (the router's checker in a session of its own,
now on the ECO's final database, 6_final.odb): PASS, 0 markers on the
routed nets. Run again inside ``make eco-signoff`` while a second
sign-off run and a timing probe ran beside it, it was killed for memory;
run alone twice more it passed, in 3 min 12 s at 10 threads and 5 min 38
s at 4, each with a peak of 38.5 GB (``/usr/bin/time -v``): the
checker's box spans the routed nets' whole extent, and its memory does
not follow the thread count.

``make eco-corner-negative`` gives the stage the first route's database
(function/patched.odb, with the 29 faults) and the flow's own patches as
an earlier pass's: it refused all 29 markers (FLW-0928, each "patched
here in an earlier pass"), stopped with FLW-0929 and wrote no database.

``signoff run signoff/pcs_tx_eco.toml --only drc --seed 2 -j 4`` (the 39
windows that held 4 M2.S.6 and 3 M3.S.6 markers in r20): PASS, 3 of 3
items, 720 s; its note still reads "the deck ran on 39 of the die's 195
windows" (signoff 1.6d).

Sign-off
--------

On the first run's database: the first whole run, ``make eco-signoff`` (``signoff run
signoff/pcs_tx_eco.toml -j 8 --record --out build/signoff/eco``), ended
SIGNOFF FAIL with 28 checks passed: routing and drc failed only on
"nothing fails under the pending row pcs_tx_eco:routing (and
pcs_tx_eco:drc): remove the row". Both rows were removed.

``signoff run signoff/pcs_tx_eco.toml -j 8 --record --out
build/signoff/eco_r21`` then ended SIGNOFF PASS, 30 checks passed (lock,
routing, drc, frozen, goals and rebuilt among them), antenna, levels,
faults and record not applicable (19 figures written to
runs/signoff.csv; only hold_slack_ns differs from r19's, 0.002782 for
0.004674), 05:44 to 06:11 (27 min). Routing: 0 violations, 0 opens of
69,471 signal nets, 0 shorts, 0 nets above M7; drc: 3 of 3 items, the
deck on 39 of 195 windows; goals: 5 cells added, 0 moved, 80 nets
rerouted (at most 200); setup +95.5 ps at SS, power 70.15 mW, wire
330,038 um, as r19's.

``signoff run signoff/pcs_tx_eco.toml --release -j 8 --out
build/signoff/eco_release``, started from the working tree of commit
60c6592 with those figures and that pending list (committed after it
with this record), ended SIGNOFF PASS, 31 checks passed, the record among
them (21 of 21 items), antenna, levels and faults not applicable, 06:12
to 06:40.

On the second run's database, ``make eco-signoff`` (``signoff run
signoff/pcs_tx_eco.toml -j 8 --record --out build/signoff/eco``),
07:32 to 08:08, ended SIGNOFF PASS, 30 checks passed, antenna, levels,
faults and record not applicable; its 19 figures are r19's, hold at FF
+4.674 ps among them.

``signoff run signoff/pcs_tx_eco.toml --release -j 8 --out
build/signoff/eco_release`` on the second run's database, from commit
5124910 (its figures and pending list committed), 08:50 to 09:17, ended
SIGNOFF PASS: 31 checks passed, the record among them (21 of 21 items),
antenna, levels and faults not applicable.

Timing
------

The first run's worst hold slack at FF was +2.8 ps in every mode
(u_core/u_context/state_result[57] to the context file u_bank1's
wdata_in[11]), where r19's was +4.7 ps. Its hold stage saw that endpoint
at 3.2 ps, over the stage's 3.0 ps register margin, and swapped no cell.
The same slew and hold stages run again from that run's function/
fast.odb without the repair, with signoff's slack check on the result (a
copy of signoff/pcs_tx_eco.toml naming that database, not committed),
gave the same +2.782 ps, so the patches did not move it. The launch
clock's arrival in the flow's report was 172.7 ps there and 172.4 ps in
the second run, on a routed database equal byte for byte: the
parasitics differed, since the first run read the patched.spef that r20's
stopped sessions had written over the route's. In the second run, with
the route's own parasitics, the hold stage saw 2.8 ps and swapped one
cell, and sign-off's hold at FF is +4.674 ps (u_out_fifo/storage[5][144]
to storage[4][144]'s scan input), r19's figure. Run twice on the second
run's inputs, the slow slew stage wrote the same database and the hold
stage made the same swap at the same slack.

Own checks
----------

``make eco-signoff`` ran the own checks on each run's repaired database
after its sign-off run: the clock check (every row ok), the floorplan check, scan
shift, SLVT share (19.73%), the spacing check, the views check and its
bad inputs, the clock switch on the ECO netlist (0.500 ns over 68
switches) and its bad inputs, xcheck, the 30 interface cases on the
patched RTL and on the ECO netlist with their 30 bad expectations
caught, and the switch paths with their bad inputs, all passed on the
first run's database, where ``make eco-route-check`` failed only because
it was killed for memory (above); on the second run's database every one of them passed, ``make
eco-route-check`` and ``make eco-corner-negative`` (29 markers refused)
among them, and ``make eco-signoff`` exited 0 (07:32 to 08:49). ``make eco-corner-negative`` was run on its own.

Not run in r21
--------------

signoff on the base (its database is r20's, not signed off there either);
``make check-hold-eco``. The base's slew and hold stages route with the
same held view as the ECO and have no repair pass; in r20 they routed
nothing, and the base's GDS measured 0 corner pairs.
