Tile: run tile-16 rebuilt from synthesis in a clean checkout
============================================================

Run tile-17 rebuilds the tile from an empty build folder in a fresh clone of
commit 7f7b54f (``make -f flow/Makefile LEVEL=iou_tile gds views``, every
stage on eight threads), with the views stage of commit 14d529f, which gives
each input pin of the Liberty views the kit's 320 ps transition limit. It
ran beside run top-18's detailed route. Its purpose: show that the flow
repeats the tile of record from committed files, the first step of the
release build.

Result
------

Every stage repeated run tile-16: the global route read -19.9 ps of setup
(TNS -39.2 ps) and +2.6 ps of hold with 28,016 cells, SLVT 955 cells, and
the detailed route took the same eight passes (9,978, 1,649, 1,305, 81, 8,
2, 2 and 0 violations). Compared with run tile-16's files (in the other
checkout's build folder):

- the final netlist is the same file;
- the SPEF is the same below its header, whose third line holds the date;
- the GDS has the same length, and its differing bytes lie only in the
  BGNLIB and BGNSTR records, which hold the dates (179 structures);
- the Liberty views differ by the 136 ``max_transition : 320;`` lines of
  commit 14d529f.

The whole ``signoff run`` on it (``-j 4``, 19 min) ends in **SIGNOFF PASS**,
28 checks passed, and all 80 figures on its report equal run tile-16's but
the bench's simulation time (1.028 against 0.719 s of wall time).

Run tile-17's views are those the next top run is built on.
