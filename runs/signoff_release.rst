Release 1.0: DRC draws and the release run
==========================================

The sign-off's DRC runs the flow's KLayout deck on 57 of the die's 285
windows of 10 um, drawn by a seed. Besides the default draw of the sixth
whole run, four further draws ran on the same database, each with its own
output folder::

    signoff run signoff/lamegor_me.toml -j 4 --only drc --seed N --out build/signoff/drc_seedN

They ran on the routed block of the level table closure, whose database the
sixth whole run rebuilt from a clean checkout of commit f9d95f9 with the same
DEF and a GDS that differs only in the time stamps of its library and
structure records (395 records, compared record by record).

======= ======= ============================================== =======
Seed    Verdict Markers in rules that stock blocks also break   Time (s)
======= ======= ============================================== =======
default PASS    55,858 in 16 rules                              not read
2       PASS    54,943 in 14 rules                              751
3       PASS    54,197 in 14 rules                              742
4       PASS    57,156 in 13 rules                              1,272
5       PASS    56,484 in 16 rules                              1,319
======= ======= ============================================== =======

Each draw passed its three items (the deck's own rules, the GDS's cells
against the database, and the stock rule count). Together the five draws
covered at most 285 windows, and windows drawn twice were not counted, so
the share of the die that the deck read was not measured.

The timing repair stage changed after the sixth run (commit e6fbda9), but
the flow at the later commits writes a DEF identical to the sixth run's, so
these draws and the release run below judge the same layout.

The release run
---------------

``signoff run signoff/lamegor_me.toml -j 4 --release --out build/signoff/release``
ran on the database that commit e6fbda9's flow writes (its DEF equals the
sixth whole run's), with the bench of commit 153dcb5, and signoff/pending
emptied for the run, since the release allows nothing open. It ended::

    SIGNOFF FAIL lamegor_me (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 83.308 ps (at most 60), u_shadow.sequencers[1].u_sequencer.queue_entries[1].stored[72]$_DFF_P_/CLK; 2 of 22783 pins over
            fail slew/shift/TT: 83.308 ps (at most 60), u_shadow.sequencers[1].u_sequencer.queue_entries[1].stored[72]$_DFF_P_/CLK; 2 of 22783 pins over
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       23 of 23 items passed

Gate simulation, which failed in the sixth whole run, passed every run on
both netlists with the corrected bench. The clock-pin slew at the typical
corner stays over the limit on the same two pins, so release 1.0 is not
signed off, and the item stands in signoff/pending with that figure. The
record check compared the figures with the sixth run's and passed.
