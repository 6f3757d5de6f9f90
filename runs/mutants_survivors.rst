Mutants: the survivors on the level table design
================================================

On the level table design the sign-off mutant check first caught 24 of the
30 mutants drawn over all modules, under its bar of 26, and 17 of the 20 in
control logic. Each survivor was read against the design, and those that a
port can see got a directed case. The check then caught 26 of 30 and 17 of
20 (``signoff run --only mutants``, run ``mutants4`` of the level table
closure).

====== ====================================== ========== ======================================
Mutant Change                                 Caught by  Test
====== ====================================== ========== ======================================
24     a trade ignores a cancel pending in    contention cancel in each table entry 0 to 7,
       entry 6 of lane 4                                 then a trade whose carry must reach
                                                         the next level
3      every completion of lane 1's sequencer stalls     partial fills, inserts and missed
       reports a head change                             cancels in a saturated stream, with a
                                                         span of 75 cycles on a later fill
====== ====================================== ========== ======================================

These survive, and were not proved unobservable by a formal tool:

====== ====================================== ==================================================
Mutant Change                                 Why no port sees it, as read from the design
====== ====================================== ==================================================
0      bit 4 of lane 1's count for entry 7    The count is below 16, so the inverted bit makes
       inverted                               the register alternate between the count and the
                                              count plus 16. The entry is only freed, or asks
                                              for its write-back, one cycle later when the count
                                              reaches zero in the wrong phase, which moves no
                                              record and changes no result.
4      bank 1's macro enable always 1         Only the macro's enable changes. The extra
                                              accesses are reads, which change no word, and the
                                              read data is taken only in the cycle after the
                                              sequencer's own read or mark grant.
13     bit 4 of the clear row that bank 3's   The row is an OR over the sequencers of each
       mark clear gathers from the earlier    one's row when it clears through that bank. Only
       sequencers, forced to 0 before the     one sequencer holds a bank's grant in a cycle, so
       last sequencer's row is added          when the last one clears, the rows gathered from
                                              the others are zero already. The contention run's
                                              clear-row cases catch the same bit forced in a
                                              sequencer's own row.
20     a reject in lane 2 gets a real read    The macro read enable is a separate comparison,
       select                                 so no macro is read, and the reject's word reaches
                                              only its command's tail field, which the
                                              sequencer never reads for a reject.
97     lane 4's read_valid loses its reset    The lane's reset lasts at least two core edges,
       (control)                              and every use of the unreset registers is
                                              qualified by modify_valid, which rises only at an
                                              edge that reloads them.
98     lane 1's range compare for one entry   A trade waits for a cancel beyond its price. This
       always true (control)                  costs cycles only. The contention run's span on a
                                              trade short of a cancel catches it where the
                                              cancel sits in entry 0, and not in the entry that
                                              the mutant changes.
102    the fill-read case taken for the empty The empty flag would be left at the command's
       flag in every read cycle of lane 3's   value after a cancel of the only order. The level
       sequencer (control)                    then has a cancelled size to subtract, so every
                                              claim on it waits and the entry closes before the
                                              next fresh command, which reads the word.
====== ====================================== ==================================================

Not done: a formal proof of any survivor, and the lockstep simulation of
renamed copies that the pending-table design's survivors had.
