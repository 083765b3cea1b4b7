Release 1.0
===========

Release 1.0 is the database of the closure run at 1.5:1 (run record *Closure at 1.5:1*), with
its figures from commit ``08234db``. It was built in a clean clone of the repository, with
every flow stage first run there at ``748fe45`` and the ECO stage and the stages after it run
again at ``3bba08f`` and ``5f56264``. ``make signoff SIGNOFF_FLAGS=--record`` at ``08234db``
found every flow stage up to date, built the hand-off views again and ran the sign-off run and
the project's own scripts.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off run
     - SIGNOFF PASS, 28 checks passed, nothing pending; lock, frozen, antenna, levels, faults
       and record not applicable
   * - ``signoff run signoff/handan_trm.toml --release``, in the working checkout on the same
       build
     - SIGNOFF PASS, 30 checks passed (lock and record among them); frozen, antenna, levels and faults not applicable
   * - DRC on draws 2, 3, 4 and 5 (``--seed``)
     - 0 markers judged on each
   * - hand-off views
     - built and checked by ``make handoff``; released at ``08234db``; the sign-off run's
       rebuilt check finds the committed LEF and fifteen models equal to the rebuilt ones
   * - peak IR
     - 2.14% at 1.25 times the traffic load (limit 3%)
   * - ``check_floorplan`` and ``make hop-fault``
     - pass; the hop check fails on a hop made too long, as it must
   * - gate-level scan, four-state and BIST runs on the final netlist
     - pass: 12 chains of 5,297 flip-flops shifted and loaded as described (5,416 shift cycles, 52,970 values, none wrong); no control output unknown after reset; 12 macros pass BIST, and a stuck bit in each raises its own flag alone
   * - fault runs (gate, test access, peak IR, hand-off)
     - every fault run failed as it must: the test access description with a wrong IDCODE, a chain one bit too long and two cells swapped, a wrong BIST code, a planted scan break and stuck macro bits, the peak IR script on a load over its limit and on a report without IR, and the hand-off checks on a moved pin, a moved supply strap, a model without derates, a model of the wrong corner, a top port without a delay and an unlinked instance
   * - CI (``.ci/run`` in a fresh clone with an empty HOME)
     - passed at ``08234db`` in 20.5 minutes, beside the release run; the commit of this record
       changes only documents and run records

The final database's digest is in ``handoff/run.txt``.
