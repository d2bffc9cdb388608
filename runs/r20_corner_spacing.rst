=====================================================================
r20: the ECO's corner-spacing faults measured, and routed again
=====================================================================

Release 1.2's layout rebuilt on a new machine of the same kind (2.0 GHz
cores, about 2.5 times slower than r19's at detailed routing), its ECO
layout measured with an own spacing check over the whole GDS, and the ECO
routed again with the router's checker run in a session of its own.

The base
--------

``make flow-route`` in the project's own checkout at commit c73a896, build/
a link to an empty folder, at the Makefile's thread counts (flow 8,
routing 10), 21:24 to 01:38 (4 h 14 min; detailed routing 2 h 13 min, with
24,792, 4,713, 3,764, 291, 54 and 0 violations, the sequence of r19). The
slew and hold stages had nothing to do (no pin over its slew limit, every
hold slack over its margin, 0 cells swapped), so flow/eco_route.tcl, which
changed during the run, was not called. signoff was not run on this base.
Its routed picture is equal, byte for byte, to r18's
(runs/pictures/r18_routed.png).

``make check-corner-spacing`` on its final GDS
(results/asap7/pcs_tx/eco/6_final.gds)::

   M2: 329189 polygons, 0 corner pairs under 20 nm
   M2: 0 line-end gaps under their spacing; not judged: none
   M3: 229819 polygons, 0 corner pairs under 20 nm
   M3: 0 line-end gaps under their spacing; not judged: 5690 medium-to-side pairs
   corner spacing PASS: 0 violations

The first ECO route
-------------------

``make eco-flow`` at commit cd30a50, whose ECO route ran the router's
checker in the routing session itself, after every net was made regular
again: 5 cells added, 99 nets routed in one round with 0 router
violations, and the checker reported 0 markers. The ECO's final GDS
(results/asap7/pcs_tx/function/6_final.gds) then measured::

   M2: 329218 polygons, 8 corner pairs under 20 nm
   M2: 0 line-end gaps under their spacing; not judged: none
   M3: 229966 polygons, 21 corner pairs under 20 nm
   M3: 0 line-end gaps under their spacing; not judged: 5679 medium-to-side pairs
   corner spacing FAIL: 29 violations

29 corner pairs, M2 8 and M3 21, the counts of r19's routing markers. The
closest are 18.0 nm apart, line ends exactly aligned on adjacent tracks;
the M2 pairs include (55.504, 104.886), (62.960, 95.976) and (69.290,
68.130) um. ``signoff run signoff/pcs_tx_eco.toml --only drc --seed 2``
on that GDS (39 of the die's 195 windows) failed drc with 4 M2.S.6
markers, among them (55.51, 104.89) and (69.29, 68.14), and 3 M3.S.6.

Its report (build/checks/corner_spacing/, one pair a line, both corners in
um and the gap)::

   M2 corner (55.5040, 104.8860) (55.5070, 104.9040) 18.25 nm
   M2 corner (55.9720, 98.6760) (55.9750, 98.6940) 18.25 nm
   M2 corner (65.5840, 77.9580) (65.5870, 77.9760) 18.25 nm
   M2 corner (66.8470, 85.9500) (66.8440, 85.9680) 18.25 nm
   M2 corner (69.2900, 68.1300) (69.2870, 68.1480) 18.25 nm
   M2 corner (69.4670, 82.7820) (69.4700, 82.8000) 18.25 nm
   M2 corner (69.6140, 66.8160) (69.6110, 66.8340) 18.25 nm
   M2 corner (62.9600, 95.9760) (62.9680, 95.9940) 19.70 nm
   M3 corner (61.5780, 94.8430) (61.5960, 94.8430) 18.00 nm
   M3 corner (66.6180, 84.9550) (66.6360, 84.9550) 18.00 nm
   M3 corner (69.7140, 87.5330) (69.7320, 87.5330) 18.00 nm
   M3 corner (63.1440, 87.5810) (63.1260, 87.5830) 18.11 nm
   M3 corner (66.2040, 82.4090) (66.1860, 82.4110) 18.11 nm
   M3 corner (66.4920, 87.1490) (66.4740, 87.1510) 18.11 nm
   M3 corner (67.7700, 49.2770) (67.7880, 49.2790) 18.11 nm
   M3 corner (68.3820, 80.6690) (68.4000, 80.6710) 18.11 nm
   M3 corner (50.8860, 93.2500) (50.9040, 93.2530) 18.25 nm
   M3 corner (51.4980, 76.3120) (51.5160, 76.3150) 18.25 nm
   M3 corner (53.2800, 97.1020) (53.2620, 97.1050) 18.25 nm
   M3 corner (57.5100, 94.9420) (57.5280, 94.9450) 18.25 nm
   M3 corner (61.5960, 94.7390) (61.5780, 94.7420) 18.25 nm
   M3 corner (62.9100, 97.5650) (62.9280, 97.5680) 18.25 nm
   M3 corner (63.4500, 91.0540) (63.4680, 91.0570) 18.25 nm
   M3 corner (63.9180, 103.5820) (63.9360, 103.5850) 18.25 nm
   M3 corner (66.3480, 85.7260) (66.3300, 85.7290) 18.25 nm
   M3 corner (66.8340, 84.8390) (66.8520, 84.8420) 18.25 nm
   M3 corner (67.8420, 97.7680) (67.8600, 97.7710) 18.25 nm
   M3 corner (68.4900, 49.4380) (68.5080, 49.4410) 18.25 nm
   M3 corner (82.6920, 85.9910) (82.6740, 85.9940) 18.25 nm

The ECO's layout picture (flow/picture.py, the ECO's five cells as the red
square) is equal, byte for byte, to r19's:

.. image:: pictures/r20_eco.png
   :width: 60%

The router's checker in a fresh session (``drt::check_drc`` over x = 30
to 90 um, y = 50 to 125 um) on the ECO's routed database
(function/patched.odb) gave 42 corner-spacing markers where the same box
on the base gave 15; the 27 new ones each name a routed net and a held one
and include the three M2 places above. flow/eco_check.tcl, run in a
session of its own on that database with those 46 nets as the routed
ones, reported the same 27 markers, each shown again in a box of 3 um
around it, and wrote the 46 nets for a further session. So the checker
sees the faults only outside the routing session, where the router's
view of the held nets as special wiring is gone; the ECO route now runs
it that way (commit 69b0ea8).

The second ECO route, stopped
-----------------------------

``make eco-signoff`` with the ECO route of commit 69b0ea8 (started by
the run's driver from the working tree just before that commit, whose
flow files it holds unchanged; on the same base) routed the ECO again
with the checker in a session of its own after each routing session, and
both nets of each marker routed again in the next
(build/flow/function/patched.log):

.. list-table::
   :header-rows: 1

   * - session
     - nets to route
     - router violations left
     - checker markers on routed nets (session of its own)
   * - 1
     - 99
     - 0
     - 29 (the 29 faults above), 50 nets for session 2
   * - 2
     - 63
     - 4
     - not run (the router's violations went to session 3)
   * - 3
     - 35
     - 1
     - not run
   * - 4
     - 42
     - 0
     - 59 on 208 routed nets (corner spacing 16 on M2 and 38 on M3, and
       5 spacing and end-of-line markers on M4 at one place), 93 nets for
       session 5
   * - 5
     - 114
     - stopped
     - stopped

Each further session routed the markers' nets and every net within half a
micron of the router's violations, and held the rest as special wiring
again, so the new wires made new corner faults against the held ones: 59
after four sessions where the first had 29, and 208 nets routed, over the
specification's 200. The run was stopped in session 5 (03:18). The flow
at the commit that records this goes back to one session and the
router's own violations, as in r19, and keeps the checker's session as
``make eco-route-check``, which fails on a marker on a routed net.

``make eco-route-check`` on the first route's database
(function/patched.odb, its 99 routed nets): FAIL, 29 markers on routed
nets, each shown again in its own box, and 447 markers between held nets
only (the base's, at the tiles' edges of so wide a box). The same
script on the base's final database (build/flow/eco.odb), with the 94 of
those nets that the base has (the ECO's five new output nets are not in
it): 0 markers on them, 447 between the other nets, exit 0.

Not run in r20
--------------

signoff on the base and on any ECO layout but the drc windows of
``--seed 2`` above; the own checks on the base and the ECO but the
spacing check (clock check, switch paths, scan, views and the rest);
``make check-hold-eco``. The ECO layout that the flow at this commit
builds is the first route's, whose views equal r19's committed ones byte
for byte (``make eco-views-update`` in this run).
