014: idle and quarter-load activity from a known state
======================================================

The idle run of release 1.0 opened its window after reset with no word ever
sent, and the quarter-load run sent words only on its 64 ports. The power
check's netlist runs are four-state, so every register that no word had
loaded stayed unknown: 50.6% of the block's signals were unknown through the
whole idle window and 23.6% through the quarter-load window. Their leakage
was taken at an unknown state, and the closing of the gates after traffic
was not measured in either window.

Change
------

Both runs now start with full load, as in the ``workload`` run, for 208
steps. Staging starts 40 x 3 + 16 steps in and writes every row and group of
each SRAM within the next 64, so by the end every data, park and staging
register has loaded a word. The words then stop with the last settings held
in the control-bus registers, and the idle window opens 40 cycles later,
once the pipeline has drained. The quarter-load run starts its 64 ports at
the same point, with the idle switches held at the last full-load settings,
so the idle ports hold real data. The windows keep their lengths (300
cycles).

Results
-------

``make check-power`` ran on the release 1.0 netlists and the parasitics
extracted from their routed DEFs (the build of run record 011), from the
working tree after commit 7a4d831 with the bench of that commit. The
unknown share is that of the SAIF signals whose unknown time covers the
whole window, as the power guide's table counts it.

=======================  =================  ================  =====
Figure                   Before (run 011)   After             Limit
=======================  =================  ================  =====
Full load, std cells     237.16 mW          237.16 mW
Idle, std cells          2.93 mW (1.2%)     2.98 mW (1.3%)    15%
Quarter, std cells       86.24 mW (36.4%)   88.46 mW (37.3%)  40%
Unknown, full load       0.0%               0.0%
Unknown, idle            50.6%              0.0%
Unknown, quarter         23.6%              0.0%
Idle window              61 to 328 ns       263 to 529 ns
Quarter window           78 to 344 ns       301 to 568 ns
=======================  =================  ================  =====

The check's summary::

    run        window ns  std cells mW  memories mW   ratio   limit
    workload         356       237.155       49.825  100.0%
    idle             266         2.976        1.031    1.3%     15%
    quarter          267        88.459        1.031   37.3%     40%
    POWER PASS

The idle figure grows by the leakage of the standard cells, 0.699 to
0.750 mW, now taken at real states, and its dynamic power is unchanged: the
gates close after traffic as they do after reset. The quarter-load figure
grows by 2.2 mW, almost all of it in logic (28.40 to 30.37 mW). Two things
differ from the old run: the switches that carry no word now hold the
random settings of the last full-load step instead of straight ones, and
the idle ports' registers hold data. The power by class does not separate
the two. Both ratios hold. The SRAM enable rate at the pins stays 100% at
full load and 0% in the idle and quarter-load windows. The whole run of
run record 017 measured the same figures with the final bench.

The idle run grows from 397 to 624 cycles and the quarter-load run from 416
to 667, about 0.5 s together in the bench.

Failed or unchecked
-------------------

- The before figures are those of the clean run of run record 011. The
  after figures were first measured with the bench of commit 7a4d831 and
  then by the whole run of run record 017 with the final bench, with the
  same result.
- Glitch power is not counted, because the netlists run without delays.
