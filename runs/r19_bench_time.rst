r19: bench run time
===================

The sign-off runs the bench's eleven runs many times (gate simulation,
mutants), and its guide asks that they stay under 40 seconds together. The
bench of release 1.1 summed 91.5 s one after another on this machine,
against 59.6 s for release 1.0's bench (run record r16). The runs added for release 1.1 (``peak``, ``capture`` and the
test-mode resets) account for most of the rise.

Cause
-----

The bench was built by hand with the sign-off's Verilator options and
profiled (perf and instruction counts). About a quarter of the
instructions were Verilator's timing scheduler serving the testbench: every
distinct event that some process waits on (a falling edge, a ``wait()`` on
an expression, a named event) is a trigger that the scheduler evaluates in
every evaluation pass, whether or not a process waits on it at the time.
The branch-port driver added a time step of its own in every ``ddc_clk``
cycle. Monitors cost 1.3%, polling loops under 1% and file reads 0.05 s.
The rest is the design: a ``clk`` cycle costs about 21,000 instructions,
with three to four evaluation passes for each edge through the clock gates
and the test clock multiplexers.

Changes
-------

- Waits on a falling edge of ``clk``, ``ddc_clk`` or ``tck`` wait until
  half a period after the rise that the clock generator recorded, and the
  end of the ``clk``-held frame is polled on ``ddc_clk`` (commit 1ad1799).
  The triggers go from 13 to 6. A process that waits on a clock again in
  the time step in which that clock fell misses the edge in Verilator; a
  ``#0`` in the falling-edge helpers avoids it.
- The SPI and JTAG servers and the sequences share one request event
  (commit 18f83b2), from six triggers to four.
- Branch bytes change on the ``clk`` generator's tick nearest the drawn
  point, still inside the 1.0 to 7.3 ns window (commit 316ed95). The
  ``peak`` run keeps its drawn points, so that the design's activity in the
  power window is unchanged; its log is identical to before.

No wait was shortened. Frames take 97 to 99% of the simulated time, and
they already come at the least spacing that the design allows (2,200
``clk`` cycles in ``peak`` and ``workload``, above the filter's 2,059).

Results
-------

Walltime per run from ``signoff run --only lock,design,bench -j 3``, the
bench of 03a7250 and of 316ed95 run alternately on the same machine while
a place-and-route run used eight cores (load 11 to 13), so the figures are
slower than on an idle machine but comparable with each other:

.. list-table::
   :header-rows: 1

   * - Run
     - 03a7250 (s)
     - 316ed95 (s)
     - 03a7250 again (s)
     - 316ed95 again (s)
   * - peak
     - 12.56
     - 11.10
     - 14.65
     - 13.09
   * - superframe
     - 10.39
     - 10.06
     - 11.71
     - 10.02
   * - workload
     - 8.01
     - 6.78
     - 9.94
     - 6.83
   * - resets
     - 7.30
     - 5.30
     - 8.24
     - 6.21
   * - timing
     - 6.48
     - 5.34
     - 5.70
     - 4.37
   * - timeslots
     - 4.78
     - 4.62
     - 5.10
     - 4.65
   * - dpmr
     - 5.03
     - 3.43
     - 6.85
     - 3.03
   * - mbist
     - 2.22
     - 1.85
     - 2.69
     - 1.91
   * - fade
     - 1.54
     - 1.40
     - 2.41
     - 1.36
   * - spi
     - 2.07
     - 0.85
     - 1.20
     - 1.15
   * - capture
     - 1.05
     - 1.33
     - 1.04
     - 1.01
   * - Sum
     - 61.4
     - 52.1
     - 69.5
     - 53.6

Every run passes in all four, with the same figures (``decision_cycles``
3,475, ``filter_cycles`` 2,059, the peak window 20,258,578 to
20,288,736 ns). Instruction counts, steadier than walltime under load, fell
by 25 to 28% on ``capture``, ``fade``, ``spi`` and ``workload``. The mutants
check on the new bench (``--only lock,design,bench,coverage,mutants``)
caught 26 of 30 and 20 of 20 in control logic, survivors 1, 4, 11 and 24 as
before; coverage 98.97% of lines and 96.93% of branches.

Open
----

The bench stays over its time: r16's 91.5 s scaled by the two ratios above
gives about 71 to 78 s. What remains is the design's own evaluation over the
simulated time that the checks need. Gate simulation was not run on the new
bench here; the sign-off run of r18 runs it. ``tck`` keeps running in runs
that do not use it (about 3% of their time), since stopping it would take
away the background activity across the ``tck`` and ``clk`` domains.
