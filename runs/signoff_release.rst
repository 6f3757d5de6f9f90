Release runs
============

Release 1.3: the release run
----------------------------

``signoff run signoff/lamegor_me_eco1.toml -j 3 --release --out
build/signoff/eco1/release`` ran on the checkout of the ECO's record run,
moved to the release commit 9af8599 once that run's record had been
committed there, with signoff/pending empty. It ended::

    SIGNOFF PASS lamegor_me_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        12 of 12 items passed
    PASS  record       24 of 24 items passed

It took 92 minutes at three jobs, beside the thirteenth whole run at four
jobs and two DRC draws. Its 30 checks are the record run's 29 and the
record check, which compared its figures with those that the record run had
written and passed. Every figure of its report equals the record run's but
the RTL simulation's run time: setup +23.2 ps, hold +6.9 ps, port skew
17.4 ps, clock-pin slew 52.8 ps, drop 1.42%, 114.6 mW, mutants 27 of 30 and
18 of 20, and the ECO's goals (19 cells added, 5 removed, none moved, 71
nets rerouted against a bound of 84). Release 1.3 is signed off under the
release bars, with nothing open.

Release 1.3 and 1.2: DRC draws
------------------------------

The deck samples 57 of the die's 285 windows, and ``--seed`` draws others.
Each draw ran as ``signoff run CONFIG -j 2 --only drc --seed N --out
build/signoff/NAME`` on a database rebuilt from the release commit's
sources, the 1.2 database with the final DEF ``e16b5cf50701...`` and the
ECO's with ``6008e5c3731b...``:

================ ==== ====== ============ =========== ======
Database         Seed Result Violations   Stock marks Time
================ ==== ====== ============ =========== ======
1.2              2    PASS   0            57,186      28 min
1.2              3    PASS   0            53,626      28 min
1.2              4    PASS   0            55,142      24 min
1.2              5    PASS   0            57,658      24 min
1.3 (ECO)        2    PASS   0            57,230      24 min
1.3 (ECO)        3    PASS   0            53,631      26 min
1.3 (ECO)        4    PASS   0            55,181      27 min
1.3 (ECO)        5    PASS   0            57,658      28 min
================ ==== ====== ============ =========== ======

Stock marks are the markers in the 13 rules that the stock blocks break
too, which the sign-off does not judge. They differ between the two
databases in seeds 2, 3 and 4, so those draws held windows whose layout
the ECO changed. Which window holds which new cell was not determined. The
default draw passed in every whole run of both databases (56,033 stock
marks on each). The draws ran two to four at a time beside the whole runs,
so their times are not those of a draw alone.

Release 1.2: the release run
----------------------------

``signoff run signoff/lamegor_me.toml -j 3 --release --out build/signoff/release``
ran on the checkout of the eleventh whole run, moved to the release commit
a3e841a once that run's record had been committed there, with signoff/pending
empty. It ended::

    SIGNOFF PASS lamegor_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 57 of the die's 285 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       24 of 24 items passed

It took 67 minutes at three jobs, beside the twelfth whole run at three
jobs. Its 29 checks are the whole run's 28 and the record check, which
compared its figures with those that the eleventh run had written, the
mixed single-lane figure among them, and passed. Every figure of its report
equals the eleventh run's but the RTL simulation's run time (setup
+23.2 ps, hold +6.9 ps, port skew 17.4 ps, clock-pin slew 52.8 ps, drop
1.42%, 114.6 mW, mutants 27 of 30 and 16 of 20). Release 1.2 is signed off
under the release bars, with nothing open. No further DRC ``--seed`` draw
was run on the 1.2 database.

Release 1.1: the release run
----------------------------

``signoff run signoff/lamegor_me.toml -j 4 --release --out build/signoff/release``
ran on the clean checkout of commit c3fb5cf after its eighth whole run, with
the figures that run had just written to ``runs/signoff.csv`` and
signoff/pending empty, since the release allows nothing open. It ended::

    SIGNOFF PASS lamegor_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 57 of the die's 285 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       24 of 24 items passed

It took 52 minutes at four jobs. Its 29 checks are the whole run's 28 and
the record check, which compared its figures with those that the eighth run
had written, the cancel-successor figure among them, and passed. Its slack,
skew, slew and drop equal the eighth run's (setup +20.6 ps, hold +4.0 ps,
port skew 28.1 ps, clock-pin slew 47.7 ps, drop 1.43%). Release 1.1 is
signed off under the release bars, with nothing open.

Release 1.1: DRC draws
----------------------

Besides the default draw of the whole runs, four further draws ran on the
1.1 database, each with its own output folder, two jobs each and all four
side by side::

    signoff run signoff/lamegor_me.toml -j 2 --only drc --seed N --out build/signoff/drc11_seedN

They ran on the build of the tenth whole run (clean checkout of commit
5d258d1, the design and flow of c3fb5cf), whose DEF equals the ninth run's
byte for byte; the eighth run's database was not kept, but the flow wrote
the same DEF in the ninth and tenth runs from the same commit's design.

======= ======= ============================================== =======
Seed    Verdict Markers in rules that stock blocks also break   Time (s)
======= ======= ============================================== =======
default PASS    55,868 in 13 rules (tenth whole run)            not read
2       PASS    56,218 in 13 rules                              1,149
3       PASS    55,616 in 13 rules                              1,152
4       PASS    56,779 in 13 rules                              1,107
5       PASS    56,624 in 15 rules                              1,108
======= ======= ============================================== =======

Each draw passed its three items (the deck's own rules, the GDS's wires and
cells against the database, and the stock rule count), at a peak of 3.8 GB
each. As for 1.0, the five draws covered at most 285 windows, and windows
drawn twice were not counted, so the share of the die that the deck read
was not measured.

Release 1.0: DRC draws and the release run
------------------------------------------

The sign-off's DRC runs the flow's KLayout deck on 57 of the die's 285
windows of 10 um, drawn by a seed. Besides the default draw of the seventh
whole run, four further draws ran on the release database, each with its
own output folder::

    signoff run signoff/lamegor_me.toml -j 2 --only drc --seed N --out build/signoff/drc7_seedN

They ran on the development build of commit 2bf3a5e, whose DEF equals the
seventh whole run's (same SHA-256 sum) and whose GDS differs from that
run's only in the time stamps of its library and structure records (394
records, compared record by record).

======= ======= ============================================== =======
Seed    Verdict Markers in rules that stock blocks also break   Time (s)
======= ======= ============================================== =======
default PASS    57,047 in 16 rules                              not read
2       PASS    55,612 in 14 rules                              1,186
3       PASS    55,282 in 14 rules                              1,169
4       PASS    58,165 in 13 rules                              1,141
5       PASS    56,946 in 16 rules                              1,147
======= ======= ============================================== =======

Each draw passed its three items (the deck's own rules, the GDS's wires and
cells against the database, and the stock rule count). Together the five
draws covered at most 285 windows, and windows drawn twice were not
counted, so the share of the die that the deck read was not measured.

The 1.0 release run
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lamegor_me.toml -j 4 --release --out build/signoff/release``
ran on the clean checkout of commit 2bf3a5e after its seventh whole run,
with the figures that run had just written to ``runs/signoff.csv`` and
signoff/pending empty, since the release allows nothing open. It ended::

    SIGNOFF PASS lamegor_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 57 of the die's 285 windows; --seed draws others
    PASS  record       23 of 23 items passed

It took 43 minutes at four jobs, beside a landing run of ``.ci/run`` on a
clean clone. Its 29 checks are the whole run's 28 and the record check,
which compared its figures with those the seventh run had written and
passed. Release 1.0 is signed off under the release bars, with nothing
open.

The earlier 1.0 release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release run, on the sixth whole run's database, ended SIGNOFF
FAIL with 28 checks passing and clocks failing: 83.308 ps of clock-pin slew
at the typical corner on two pins of
``u_shadow.sequencers[1].u_sequencer.queue_entries[1]``, against 60. Its
cause and the change that closed it are in ``clock_leaf_slew``. The four
DRC draws on that database (seeds 2 to 5) had passed as well.
