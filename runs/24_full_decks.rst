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
(SHA-256 67fc4c8f...12b1, the hand-off's ``ife_top.gds``) through the decks
from 12:50, beside the rest of the release work. The GDS of ``signoff-8``
has the same size and differs from it in 1,278 bytes, every one of them in
the date fields of the library and cell headers, which the stream-out writes.

=====================  =======  ==============
Deck                   Markers  Time
=====================  =======  ==============
main, front end        0        9.6 min
main, back end         0        8.6 min
main, wells            0        8.4 min
extra 1                0        14.3 min
extra 2                0        17.8 min
extra 3                0        18.2 min
extra 5                0        11.3 min
extra 4                0        117.7 min
extra 0                running  not finished after 120 min
=====================  =======  ==============

Run ``decks-3`` on rev B's GDS of ``signoff-7`` (SHA-256 afdc80ba...0087) was under way when this was written.
