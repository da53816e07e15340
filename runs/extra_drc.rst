Extra DRC rules
===============

The kit's extra rules ran to their end on both revisions of release 1.2,
with no marker. Each run was ``make extra-drc`` or ``make extra-drc-eco``
(``signoff/asmrx_drc.toml`` with ``--only drc``, patience 6, at 4 threads,
each in its own folder), started at 04:02 and 04:03 UTC on 2026-12-24 in
a development build of commit ``1bbd04f``. Its layouts are those of release
1.1, and release 1.2 has the same layout (release 1.2 record). The
machine has 15 cores. Beside the two runs went equivalence proofs at 4
threads (04:06 to 04:45), simulations of one to three processes, and two
partial sign-off runs of the bench and mutants at 3 threads (04:46 to
05:10). From 05:10 to their end nothing else ran. Both ended with::

   PASS  drc          3 of 3 items passed, 7512 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
         note: density was not checked

(7548 s for the ECO revision.) The whole make target took 2 h 05 min on
the base and 2 h 06 min on the ECO revision, whose GDS the target merged
again from the ECO's DEF first.

Parts
-----

Sign-off cuts the kit's extra deck into six parts that run side by side,
four at a time at 4 threads, each on one core in flat mode, beside the
main deck's three tiled parts. The part logs (``drc/extraN.log`` in each
run's folder) print a line for every rule only at the end. The CPU times
are from the process table, read once a minute, so they are about a
minute short.

====  ======================================  =====  ================  ===============  ======
part  rules                                   count  wall, base / ECO  CPU, base / ECO  peak
====  ======================================  =====  ================  ===============  ======
0     front end: wells, Activ, gate poly,     194    5,595 / 5,538 s   93 / 92 min      4.7 GB
      implants, contacts, devices
1     LU.a (P+ Activ to an NWell tie, 20 um)  1      839 / 862 s       14 / 13 min      1.3 GB
2     LU.d                                    1      816 / 800 s       13 / 12 min      1.5 GB
3     LU.d1                                   1      727 / 762 s       12 / 12 min      2.4 GB
4     LU.c, LU.c1 (abutted tie extension      2      7,227 / 7,242 s   120 / 121 min    2.4 GB
      beyond a contact, 6 um)
5     metal and via rules (M1 to M5 .c, .c1,  93     389 / 399 s       6 / 6 min        2.6 GB
      .d, V1 to V4), fill, slits
====  ======================================  =====  ================  ===============  ======

Part 4 runs longest, 2 h 00 min of wall and CPU time on each revision.
Its two rules grow each tie's contacts inside Activ by 6 um in steps of
0.21 um over the whole die, in one thread. Part 0 follows at 1 h 33 min.
Every rule of every part reported 0 errors, so no marker needed a fix in
the flow.

In release 1.1 the deck ran as one part and had not ended after 3 h
51 min (base) and 3 h 07 min (ECO), on one core each, when the working
session ended (release 1.1 record, section Extra DRC rules).

Release 1.3
-----------

Release 1.3 has a new layout, so the extra rules ran again on the final
GDS of both revisions, with no marker. Each run was ``signoff run -j 3
signoff/asmrx_drc.toml --only drc`` (the ECO with ``-D
layout=build/eco/layout/eco_2_route``), each with its own ``--out``, in the
development build of commit ``08bd7ca``. Both final DEFs are the release
run's byte for byte, and KLayout's layout comparison finds each GDS equal
in content to the release run's (release 1.3 record). The base run started
at 17:08 UTC on 2026-12-24 and the ECO run at 18:37; a first ECO run, also
started at 17:08, was stopped at 18:24 to free memory for the release
run's sign-off, which shared the machine until 18:46, as did a CI run from
19:07 to 19:23. Both ended with::

   PASS  drc          3 of 3 items passed, 8114 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
         note: density was not checked

(8648 s for the ECO revision.) Every rule of every part reported 0
errors. The parts' own times, from their logs (s, base / ECO):

====  ======================================  ===============
part  rules                                   time (s)
====  ======================================  ===============
0     front end                               6,427 / 6,040
1     LU.a                                    923 / 746
2     LU.d                                    962 / 810
3     LU.d1                                   919 / 868
4     LU.c, LU.c1                             7,818 / 8,344
5     metal and via rules, fill, slits        522 / 424
====  ======================================  ===============

Part 4 again sets the run's length. It took 8% (base) and 15% (ECO)
longer than in release 1.2, with more runs beside it.

Release 1.4, ECO2
-----------------

Release 1.4 keeps the base and ECO layouts of release 1.3, whose GDS the
release run rebuilt equal in content, so their runs above stand. The
extra rules ran once on ECO2's final GDS: ``signoff run -j 3
signoff/asmrx_drc.toml -D layout=build/eco2/layout/eco2_2_route --only
drc`` with its own ``--out``, in the development build. Its DEF is the
release 1.4 run's byte for byte (the same SHA-256). The run started at
00:27 UTC on 2026-12-25, beside sign-off and equivalence runs of the
development build and the release run, and ended with::

   PASS  drc          3 of 3 items passed, 8040 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
         note: density was not checked

All 292 rule lines of the six parts report 0 errors, each part closes
with "Number of DRC errors for maximum rule set: 0", and no marker
database holds an item. Parts 0 and 4 ran from 00:33 to 02:16 and to
02:42, and the other four parts one after another beside them, ending at
01:25, by the times of their marker files.

A first ECO2 run, started at 23:19 on 2026-12-24 on the first ECO2
layout, was stopped at 00:21 (its last two deck processes at 00:47),
because that layout missed 144 MHz and was replaced (runs, ECO2 record).

Release 1.5, portrait derivative
--------------------------------

Release 1.5 keeps the base, ECO and ECO2 layouts of release 1.4, so their
runs above stand. The extra rules ran once on the portrait derivative's
final GDS (portrait-5 in the derivative's record): ``signoff run -j 3
signoff/asmrx_drc.toml -D layout=build/extra_drc_portrait_input/6_final
--only drc`` with its own ``--out``, on a copy of the development build's
final DEF and GDS, so that no later stage could rewrite them during the
run. The DEF's SHA-256 is ``720f7d61...``, the one that both sign-off runs
of portrait-5 read. The run started at 07:50 UTC on 2026-12-25, beside
those sign-off runs and the release run, and ended with::

   PASS  drc          3 of 3 items passed, 4734 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
         note: density was not checked

Each of the six parts closes with "Number of DRC errors for maximum rule
set: 0", and none of the nine marker databases (the six parts and the
main decks' front, back and wells) holds an item. Part 4 wrote its markers
last, at 09:09, 79 min after the start. We did not look into why the run
took about half as long as those of the landscape revisions.

Two earlier runs on portrait-3 and portrait-4 were stopped before their
end, at 07:13 and 07:50, because those layouts were replaced.

Not checked
-----------

* Metal density, which sign-off leaves to the chip's fill, as the note
  says.
* The inside of the SRAMs, which both decks take as the kit's black boxes.
