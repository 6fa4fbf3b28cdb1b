=========================================
Run M1: the partition's surviving mutants
=========================================

The partition's mutant check (``signoff run signoff/umq_part.toml --only
mutants``, at commit 734588c, the RTL of commit e66b82e) catches 23 of 30
mutants against the bar of 26, and 17 of 20 in control logic against 14::

   76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Each of the seven survivors was traced through the RTL to find traffic
that shows it at the ports. The signoff command's own mutated netlist was
built with the bench so that any survivor could be switched on, and a
probe copy of the bench (outside the repository, since the design check
forbids references into the design) counted the internal states in which
each mutant acts. No such traffic was found, so no test was added. The
design and the draw were not changed.

The survivors and what was found are given in the following table.

====  ==========================================  ====================================================
Draw  Mutant                                      Finding
====  ==========================================  ====================================================
1     arrival SRAM 1 enable term stuck at 1       only the macro clock runs on cycles without an
      (``ce | force_on``)                         access; every use of the read data is qualified by
                                                  the read just issued
7     test enable of that SRAM's gate stuck at 1  as mutant 1
2     ``compare_valid_q`` stuck at 1 in           adds cycles in which a window removal waits; the
      ``search_early``                            extra compare loads are never read, and the workload
                                                  figure stays at 91%
14    ``p2_from_head_q`` inverted                 the register loads only with ``search_valid`` and is
                                                  read only in ``P2_WSTART``, two edges after each
                                                  load, where the inverted hold path has restored its
                                                  value; it cannot change an output
22    slot 2 term of ``pointer_on_gone`` stuck    acts only when the entry a walk reads next retires in
      at 0                                        that cycle, which needs a walk held on one entry for
                                                  at least four cycles; the longest hold seen in any
                                                  run was three
25    ``aw_data[64]`` stuck at 0 in the own-word  the input is used only in cycles in which the unlink
      snoop of the unlink engine                  engine cannot commit; it cannot change an output
30    ``list_head_q[6]`` inverted in slot 0's     acts only with the window empty, not covering the
      ``rf_head_gone`` compare                    list, the refill idle and a live head; no run and
                                                  no sweep of 1,512 empty-window trials reached it
====  ==========================================  ====================================================

The command replaces a mutant that a proof shows to change no output, and
sets aside one that changes only a RAM's pins while idle. Mutants 14 and 25
are of the first kind and 1 and 7 of the second, by the arguments above,
but the command's analysis did not settle them at the partition's size and
they count as survivors. The arguments for 22 and 30 rest on probe counts
and not on a proof. The SRAM enable rule itself is checked by the
partition unit bench (``tests/part/run.sh``), which the draw does not use.

The bench runs were timed in the same session: the twelve runs of the
top's bench took 3.0 s of simulation together. The miss stays in the
pending list with these causes.
