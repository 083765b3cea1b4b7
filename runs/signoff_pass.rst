First sign-off pass
===================

``make signoff`` was run in a clean clone with an empty ``build/``, on the RTL of commit
``c512ae6``. Synthesis, floorplan, placement, clock tree, global and detailed routing ran once,
at commit ``58c51f8``. The ECO stage was tried four times and never finished, so the design was
streamed from the routed database with ``make signoff ECO=0 SIGNOFF_FLAGS=--record`` at commit
``8880401``, whose inputs to the earlier stages are the same. The stages reran only where their
inputs had changed, so these are the results that a clean checkout of ``8880401`` gives with
``ECO=0``. The BIST load's power run failed on a workload name and was run again with
``make peak-ir`` at commit ``61d8ca4``.

ECO stage
---------

Detailed routing left no router marker, and the extracted routed design missed setup by
69.9 ps (TNS -633.3 ps) and hold by 24.7 ps. Every setup miss again ran through a rotate select
of a tokenizer, here lane 4's, a net of 121 loads and 108.9 fF behind ``place7970``
(``BUFx10_ASAP7_75t_L``). The dictionary clock buffer had done its part: the macro clock now
arrived with the launching register (548.5 against 549.6 ps) where it had been 37 ps early.

.. list-table:: ECO tries
   :header-rows: 1

   * - try
     - change
     - outcome
   * - 1
     - repair on the extracted design, unchanged cells locked (commit ``58c51f8``)
     - detailed routing stopped in its third iteration: ``[ERROR DRT-1231] Pin
       gen_lane\[3\].u_lane.u_front.beat_data\[29\]$_DFFE_PP_/D does not have access point``
   * - 2
     - nets of bordering cells routed again, and a full signal reroute if a pin has no access
       (``50a0a58``); stopped by hand for try 3
     - not finished
   * - 3
     - nets over 64 loads split into trees before repair (``77afcf1``)
     - repair from -148.5 to +15.3 ps estimated; DRT-1231 on the same pin, and the full
       reroute that followed was stopped for try 4 before it ended
   * - 4
     - a free site on each side of every added or resized cell in legalization (``44fc0c0``)
     - DRT-1231 on the same pin again, in the router's second iteration, so the neighbouring
       cells are not the cause; the full reroute was stopped to leave time for the sign-off run

The pin belongs to one of lane 3's input registers (``SDFHx1_ASAP7_75t_R`` at 236.25, 148.77 um,
no M5 strap over it). The routed database before the ECO reached it, and the error comes in the
router's optimization iterations rather than in its pin access step, so a wire of another net may
be what takes the access away. The full reroute along the kept guides, which the ECO falls back
to, was never let run to its end, and is the first thing to try. Until the ECO stage runs, the
misses that it repairs stand in ``signoff/pending``.

Sign-off
--------

``signoff run signoff/handan_trm.toml`` on the routed database, in every mode at the slow (SS),
typical (TT) and fast (FF) corners with extracted parasitics:

.. list-table:: Checks
   :header-rows: 1

   * - check
     - outcome
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
     - pass (crossings 14 of 14)
   * - placement, macros, grid, routing, DRC, LVS
     - pass; 0 router markers, 0 opens, DRC 0 on 189 of the die's 943 windows with 258 rules,
       LVS by tracing the GDS's metal to the cells' pins, since ASAP7 has no LVS deck
   * - power, IR
     - pass; 54.61 mW at TT on the workload's steady state (30.90 mW of it macros), drop VDD
       2.24% (15.7 mV) and VSS 2.05% (14.3 mV), limit 2.4%
   * - corners, parasitics, sdc, constrained, exceptions, goals
     - pass
   * - slack
     - fail, see below
   * - clocks
     - fail, port skew 73.4 ps at SS (limit 58.8 ps); clock pin slew at most 48.6 ps (limit 60)
   * - electrical
     - fail, 425 pins over the 320 ps slew limit at SS
   * - record
     - 19 figures written to ``runs/signoff.csv`` (``--record``), not compared

.. list-table:: Worst slack in ps (setup at registers and macros, hold at registers; output hold separately)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
     - output hold SS / TT / FF
   * - func, capture, tap
     - -69.9 (TNS -636.6)
     - +152.2
     - +207.0
     - +6.5
     - +11.0
     - +2.8
     - -19.1 / -28.4 / -28.1
   * - bist
     - -69.9 (TNS -500.2)
     - +152.2
     - +207.0
     - +6.5
     - +11.0
     - +2.8
     - -19.1 / -28.4 / -28.1
   * - shift
     - +4477.5
     - +4620.4
     - +4698.9
     - +6.5
     - +11.0
     - +7.8
     - -19.1 / -28.4 / -28.1

Every setup miss is the T stage of lanes 4 and 5 at the dictionary macros (worst
``gen_lane[4].u_lane.u_tokenizer.chars_left[0]`` to ``gen_lane[4].u_lane.u_dictionary_ram.u_macro/addr_in[8]``),
and every output hold miss is ``u_ring_node.response_data[24]`` to ``scan_out[10]``. Register
hold is met in every mode, shift mode included now that the functional D pins of the other domain
take no hold check there (-250.7 ps in the first routed pass).

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - outcome
   * - ``check_floorplan`` on the final database
     - PASS, utilization 53.9%, 49,709 cells of which 17.6% SLVT, 12 chains of 419 to 420 scan
       cells (0.2% from the mean), longest hop 48.5 um, 2 lockup latches
   * - gate-level scan shift from the TAP's test mode
     - PASS, 12 chains, 5,033 flip-flops shifted from scan_in to scan_out
   * - four-state run in Icarus
     - PASS, no control output unknown after its reset, on all six lanes
   * - BIST from the TAP
     - PASS, 12 macros pass, and a stuck bit in each raises its own flag alone
   * - the three runs with their planted faults
     - each failed, for the reason that its fault gives
   * - peak IR at 1.25 times either load
     - PASS, traffic 54.61 mW and 2.239% drop, BIST 39.57 mW and 1.596%; at 1.25 times the worse load 2.798% (limit 3%)

Sizes
-----

The die is 402.732 x 223.29 um (89,926 um2), the core 400.572 x 221.13 um. Standard cells take
6,790 um2 and the twelve macros 40,644 um2, 53.9% of the core. The design has 43,555 synthesized
cells and 49,709 placed cells without taps and fill.

Not run or not judged
---------------------

- The ECO stage, so nothing of its slew, setup and hold repair is in this database.
- The clock-tree slew script of the specification applies only where the SDC limits clock-path
  slew, and it does not; sign-off's own clock pin slew check passed (48.6 ps).
- The DRC deck ran on a draw of 189 of the 943 windows of the die, as sign-off chooses; other
  draws were not run.
- Power and drop rest on the macros' typical-only Liberty with 0.1 mW added a macro, so they are
  estimates.

The picture in ``runs/final.png`` is drawn by ``make picture CHECK_AT=final
PICTURE=runs/final.png`` from this run's final database, and ``runs/signoff.csv`` is written by
``signoff run --record``.
