r11: the ECO's route with fresh guides, in a session of its own
=================================================================

Run r11 takes r09's build up to the detailed route, as r10 did (the stages
up to there have the same inputs in this flow), and runs the ECO of commit
39ab760 on it, then the final stage and the GDS. It ran in a clean checkout
of that commit with ``build/`` restored from r09 and the stamps adopted up to
the route, at NUM_CORES = 8. Its sign-off was started on the final layout
and did not finish: the machine was replaced while it ran, and the run's
folders and logs went with it. The figures below were read from the ECO's
and the own checks' logs before then; this record keeps them, and run r12
(a rebuild of the same flow from an empty build folder) repeats the run.

Why the route changed
---------------------

r10 left 2,398 hold-cell nets without wires and sent its last pass to a
full reroute, which moved the timing that the func pass had repaired. Read
on r10's and r11's databases:

- ``global_route -start_incremental`` and ``-end_incremental`` write no
  route guides into the database. Of r10's 2,398 open nets none had a guide
  after them. The func pass's database (``5_4_eco_func.odb``) holds 15,341
  nets without wires, 12,292 of them with guides from the pass's own
  session, the same in r10 and r11: the func pass repeats exactly.
- The global-route antenna repair (``repair_antennas``) on a database with
  detailed wires draws global-route wires for the torn nets that have
  guides (15,341 nets without wires fell to 3,748) and leaves them there.
- After those, ``detailed_route`` stopped on ``DRT-1231`` (the same pins in
  r10 and in r11's first start). Its stop left every one of the 101,638
  nets of the session without wires, so the retry's incremental route
  became a full reroute: the cause of r10's lost repair.

The flow of this run answers each:

- ``::mcrx_fresh_guides``: before each detailed route, a full global route of
  the current netlist runs in a session of its own, on a copy of the
  database with the signal wires removed, and every net that is to be
  routed gets that route's guides (``odb::dbGuide_create``), with its
  terminal connection marked.
- ``::mcrx_route_session``: the detailed route, up to three antenna rounds,
  the open-net check, filler placement and the placement check run in an
  ``openroad`` session of their own on a written copy of the database. If
  that session stops on ``DRT-1231``, this session's database is as it was
  before the route; the nets of the named pins' instances lose their wires
  and the route is tried again, at most three times, then once as a full
  reroute.
- No global-route antenna repair on the detailed database.

Three starts
------------

- First start (commit 36d31b8): the func pass ran and was kept; the shift
  pass's route stopped on ``DRT-1231`` and its retry reached the full
  reroute, which was stopped before it finished. The route session followed.
- Second start (commit 01c5e26): the shift pass routed at the first
  attempt; the session then stopped in ``filler_placement`` with
  ``STA-0565``, since the filler list reached it as several arguments.
- Third start (commit 39ab760), the run recorded here.

The ECO's own reports
---------------------

The func pass is the same as r10's (its reports repeat exactly):

.. code-block:: text

   timing eco func, start slow: setup wns -2.000 tns -31.04
   clock tree clk: 343 stages, then 75 stages
   433 drivers upsized
   eco: 56 SRAM inputs buffered at their pins
   timing eco func, repaired slow: setup wns -0.120 tns -0.12, hold wns 0.153 tns 0.00 ns

The shift pass tore 16,628 nets, gave 16,640 nets fresh guides (202,710
guides) and routed at the first attempt: 25 violations after the first
iteration of the detailed route, none after the next, and no antenna
violation. The hold pass started at -0.169 ns slow and -0.226 ns fast,
mended its endpoints in three rounds of delay cells (64, then 2, then 0
endpoints) to +0.125 ns slow and +0.050 ns fast, and routed its 1,054 nets
(9,466 guides) at the first attempt. No ``DRT-1231`` was seen in any route of
the run; its cause in r10 is taken to be the global-route antenna wires,
which the flow no longer draws.

Figures read before the machine was replaced
--------------------------------------------

Own timing (OpenROAD's extraction, slow Liberty, func SDC) on the shift
pass's routed database: func setup -0.011 ns on one endpoint (lane 0's
tracker, ``candidate_pattern[6]``), recovery +1.33 ns, func hold -0.17 ns on
lane 0's scan data pins (the hold pass's endpoints).

Own checks on the final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement check (``scripts/check_placed.py``)
     - pass, no miss
   * - clock report, ``clk``
     - skew 0.824 ns slow, 0.795 ns fast: FAIL against 0.5 ns; latest sink
       ``u_core.u_lane[0].u_corr_ram.rdata[0]`` at 4.770 ns, earliest
       3.946 ns, mean 4.242 ns
   * - clock report, ``ddc_clk``
     - skew 0.475 ns slow, 0.284 ns fast: pass
   * - clock report, ``tck``
     - skew 0.425 ns slow, 0.173 ns fast
   * - signal layers (``scripts/check_layers.py``)
     - pass
   * - pinout (``scripts/pinout.py``)
     - regenerated, unchanged but for its commit line
   * - scan shift, TopMetal2 spacing, four-state, current density, MBIST
       on the final netlist
     - started, results lost with the machine

A separate DRC run of every deck of the kit on r10's GDS (which has the
fill drawn with whole-cell tiles, as r11's) was clean: its only line on the
rules was that nothing failed under the pending row ``M2Fil.a1``. It took
6,345 s at three threads.

.. list-table:: r11 against r09 and r10 (ns, slow corner)
   :header-rows: 1

   * - Figure
     - r11
     - r10 final
     - r09
   * - ECO's func setup after its repair (own)
     - -0.120
     - -0.120
     - +0.273
   * - func setup after the route (own, extracted)
     - -0.011, 1 endpoint
     - -0.606, 963 endpoints (sign-off)
     - -1.597, 114 endpoints (sign-off)
   * - hold pass, routed, slow / fast (own)
     - +0.125 / +0.050
     - +0.004 / -0.038
     - not run
   * - ``clk`` skew slow / fast (own report)
     - 0.824 / 0.795
     - 0.674 / 0.470
     - 1.124 / 0.788
   * - ``ddc_clk`` skew slow / fast
     - 0.475 / 0.284
     - 0.508 / 0.308
     - 0.348 / 0.245
   * - routes that stopped on ``DRT-1231``
     - none
     - 3 (then a full reroute)
     - 1 (then a full reroute)

Reading: the ECO now routes incrementally, as it was meant to, and keeps the
timing that its func pass repaired. ``clk`` skew is still over the plan's
0.5 ns; its latest sinks are lane 0's correlator-history read-data flops,
which stand at the SRAM's pins, on a leaf that the per-cell balancing does
not reach. The sign-off of this layout was not completed; r12 repeats it.
