Full DRC decks
==============

``make signoff`` runs the kit's main and well decks, and leaves the extra
decks out, as ``signoff`` does at a release of over 10,000 cells. Chip
integration will ask for the full deck. ``signoff/ife.toml`` and
``signoff/ife_revb.toml`` set ``extra_rules = false``, and an including file
cannot set it back, so ``signoff run signoff/ife.toml --only drc`` runs the
main deck alone. ``signoff/ife_decks.toml`` and ``signoff/ife_revb_decks.toml``
therefore include only the locked limits and the sources, name their
revision's GDS and leave the extra rules on, with a patience of 12. ``make
decks-ife`` and ``make decks-ife_revb`` run one each, with its own output
folder, and write the GDS's SHA-256 and the wall time beside it.

``signoff`` splits the extra rules into six decks, which run on one core each.
Deck 0 holds 181 rules, among them the N-well rules, and deck 4 the latch-up
rules LU.c and LU.c1. Decks 1, 2, 3 and 5 hold the other latch-up rules and
the metal rules M1.c to M5.d.

Release 1.0 (decks-1)
---------------------

Run ``decks-1`` took rev A's GDS of release 1.0 (SHA-256 593cf43e...4192, run
``signoff-6``) through the decks, beside the work on release 1.1. It was
stopped after 2 h 34 min to free memory for release 1.1's sign-off, with
decks 0 and 4 still running.

=====================  =======  ==============
Deck                   Markers  Time
=====================  =======  ==============
main, front end        0        11.6 min
main, back end         0        10.0 min
main, wells            0        10.3 min
extra 1                0        17.7 min
extra 2                0        22.5 min
extra 3                0        22.2 min
extra 5                0        14.2 min
extra 0                not run  stopped after 142 min
extra 4                not run  stopped after 142 min
=====================  =======  ==============

Release 1.1 (decks-2 and decks-3)
----------------------------------

``make decks-ife`` (run ``decks-2``) took rev A's GDS of ``signoff-7``
(SHA-256 67fc4c8f...12b1, the hand-off's ``ife_top.gds``) through the main
deck and all six extra decks, from 12:50, beside the rest of the release
work. Every deck ran to its end, in 142 minutes, without a marker:

.. code-block:: none

   67fc4c8f49e34bcc69d8a874b8545df1bc23debdd719a27ed99a3952042d12b1  build/flow/final.gds
   PASS  drc          3 of 3 items passed, 8569 s
   decks: ife took 142 minutes, exit 0

The GDS of ``signoff-8``, the release run, has the same size and differs from
it in 1,278 bytes, every one of them in the date fields of the library and
cell headers, which the stream-out writes. The DEF and netlist that both were
streamed from are byte for byte the same.

``make decks-ife_revb`` (run ``decks-3``) took rev B's GDS of ``signoff-7``
(SHA-256 afdc80ba...0087, the hand-off's) through the same decks. A first
attempt at 14:19 was ended by the kernel's memory limit, while three sign-off
runs and rev A's decks shared the machine. The second began at 14:57. Its
deck 0 was stopped after 10 minutes, again for memory, while rev B's
sign-off reached its DRC and LVS steps. At rev A's pace it would not have
finished before the release had to land.

=====================  =============  =============  =============  =============
Deck                   Rev A markers  Rev A time     Rev B markers  Rev B time
=====================  =============  =============  =============  =============
main, front end        0              9.6 min        0              9.9 min
main, back end         0              8.6 min        0              9.0 min
main, wells            0              8.4 min        0              8.4 min
extra 1                0              14.3 min       0              14.8 min
extra 2                0              17.8 min       0              18.6 min
extra 3                0              18.2 min       0              19.0 min
extra 5                0              11.3 min       0              11.6 min
extra 4                0              117.7 min      0              127.2 min
extra 0                0              132.3 min      not run        stopped after 10 min
=====================  =============  =============  =============  =============

The run ended as a check that could not run must end:

.. code-block:: none

   error run: klayout exited with -9: no output; see .../ife_revb_decks/drc/extra0.log
   SIGNOFF FAIL ife_revb_decks (not signed off): 0 passed; failed: drc
   decks: ife_revb took 138 minutes, exit 1

No marker was found, so no stage of the flow was changed. Extra deck 0 has
not been run on rev B's GDS, and rev B's verdict from ``make decks`` is
therefore not clean, whatever the other decks show. Plan about 2.5 hours and
25 GB for one revision's full decks at this size, and do not run them beside
a sign-off run at its DRC and LVS steps.

Release 1.2 (decks-4 to decks-11)
---------------------------------

The steppings' decks are recorded with the patch (``runs/26_metal_fix.rst``).
After release 1.2 was committed, the decks ran in the clean checkout of
``signoff-9`` on that run's own GDS files, with no sign-off beside them, two
at a time. ``decks-9`` took rev B1 (SHA-256 4fb80e5c...c543) and ``decks-10``
rev B (SHA-256 259dba2d...a599), side by side, with 41 GB in use at their
peak. Rev B's GDS of ``signoff-9`` equals release 1.1's but for header dates
(the start comparison of ``signoff-9``). Every deck ran to its end without a
marker:

=====================  =============  =============  =============  =============
Deck                   Rev B markers  Rev B time     Rev B1 markers Rev B1 time
=====================  =============  =============  =============  =============
main, front end        0              8.7 min        0              8.9 min
main, back end         0              7.9 min        0              7.9 min
main, wells            0              7.7 min        0              8.3 min
extra 1                0              13.7 min       0              14.2 min
extra 2                0              17.3 min       0              17.7 min
extra 3                0              16.9 min       0              16.6 min
extra 5                0              10.7 min       0              10.4 min
extra 4                0              117.3 min      0              114.4 min
extra 0                0              123.7 min      0              126.2 min
=====================  =============  =============  =============  =============

.. code-block:: none

   259dba2d12d87a47f70df79efd12e9e7bccfd2b96a5818ce0e11c1a51b2ca599  build/revb/final.gds
   PASS  drc          3 of 3 items passed, 8098 s
   decks: ife_revb took 135 minutes, exit 0

   4fb80e5c725c41281b5e8973d2bb53c1b3b5cefe9a982821e30683d8dbbdc543  build/b1/final.gds
   PASS  drc          3 of 3 items passed, 8208 s
   decks: ife_b1 took 136 minutes, exit 0

Extra deck 0 has now run on rev B's layout, which ``decks-3`` could not
finish. The times are those of each deck's log, from its command file to its
report.

``decks-11`` then took rev A's GDS of ``signoff-9`` (SHA-256 f1cd07d6...8e8f)
alone, while the machine ran only the patch flow and CI beside it. Every deck
ran to its end without a marker, extra deck 0 in 130.7 minutes and extra
deck 4 in 114.7:

.. code-block:: none

   f1cd07d6a3a8da916057598eaf0880243edce5308c7bd2807653b48289578e8f  build/flow/final.gds
   PASS  drc          3 of 3 items passed, 8490 s
   decks: ife took 141 minutes, exit 0

Every level of release 1.2 has now been through the main deck and all six
extra decks on the GDS file of its own sign-off run.

Release 1.3 (decks-12)
----------------------

``make decks-ife`` ran in ``signoff-11``'s checkout on rev A's GDS of that run
(SHA-256 462371d2...4a86), beside the sign-off and ``make release``, with its
OOM score raised. The main deck and all six extra decks found 0 markers, and
the run took 188 minutes, longer than the 135 to 141 minutes of release 1.2's
runs since it shared the machine:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 11326 s
   decks: ife took 188 minutes, exit 0

The extra decks were not run on rev B's GDS of release 1.3 (b9412a98...3d64).
