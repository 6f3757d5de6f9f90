Mutants: the three survivors
============================

The sign-off mutant check catches 28 of the 30 mutants over all modules and
19 of the 20 in control logic, above its bars of 26 and 14. The same three
mutants survived every run since the bench first passed. Each was applied by
hand to a renamed copy of the RTL and simulated in lockstep beside the real
design, with every output compared in every cycle, over all twelve bench runs,
the same-level run and four stress runs aimed at the mutant. No output
differed in any of them, and the argument below shows why none can. No
formal proof was made, so the three stay listed survivors.

======= =================================== ==================================================
Mutant  Change                              Why no port can see it
======= =================================== ==================================================
2       ``lm_bank_arbiter``, bank 1:        Only the macro's enable changes. The extra
        ``access`` always 1                 accesses are reads of row 0 (no grant) or of a
                                            marked row (a mark grant, which never writes).
                                            A read changes no word. The read data is taken by
                                            the sequencer only in the cycle after its own
                                            read or mark grant, and after a mark grant it
                                            reaches only an update with no head or tail
                                            valid, and a write entry that is loaded again
                                            before its next use.
20      ``lm_lane``, lane 2: a reject gets   The macro read enable is a separate comparison,
        a real ``read_select``              so no macro is read. Only the reject's current
                                            word differs, which reaches the reject command's
                                            tail field alone. The sequencer reads that field
                                            only in the insert step, which a reject never
                                            enters.
97      ``lm_lane``, lane 4: ``read_valid``  The lane's reset lasts at least two core edges.
        loses its reset                     ``read_valid`` differs for one cycle after the
                                            first, while ``modify_valid`` is held in reset,
                                            no head or waiting update is valid and the bypass
                                            select is not loaded. Every later use of the
                                            registers without reset is qualified by
                                            ``modify_valid``, which rises only at an edge that
                                            reloads them.
======= =================================== ==================================================

The stress runs made the differences inside the lanes happen without any
reaching a port: nine core resets and nine resets of both clocks at
different phases with lane 4 saturated (``read_valid`` differed after four
and five of them), 166 rejects in lane 2 that read another word, and 69
reads after a mark grant on bank 1 that saw other data. The twelve runs were
also repeated from random start states with two seeds, comparing flags and
valid-qualified data, and passed.

Not covered: functional traffic with ``scan_en`` high, which the
specification gives no results for, and the four-state simulator, which was
not run on the copies.
