=====================================================================
bench_rounding_1: the rounding decisions' case file and two faults
=====================================================================

1 Change
========

``model/gen_cases.py`` writes a third case file, ``tests/cases/rounding.hex``
(seed 20263, four samples), and the ``numerics`` run of the bench reads it
after ``numerics.hex`` and ``carry.hex``. Polegate-DFC Verification, section
2, describes the file and its classes. ``numerics.hex`` and ``carry.hex``
come out of the new generator byte for byte as before (``cmp`` against the
committed files). No RTL changed.

2 Classes
=========

``python3 model/gen_cases.py tests/cases`` counts each class of the file
(excerpt of its output, the one place down and the single sticky groups;
every class of the earlier files is met as before)::

    round_left_000         3
    round_left_001         3
    round_left_010         3
    round_left_011         3
    round_left_100         3
    round_left_101         3
    round_left_110         3
    round_left_111         3
    round_right_only_1     5
    round_right_only_2     3
    round_right_only_far   3
    round_level_only_2     3
    round_level_only_far   7
    bf16_000               4
    bf16_only_bit_0        12

Every one of the 37 adder classes and 25 BF16 classes occurs at least three
times.

3 Bench
=======

``make bench`` (Verilator 5.046, this machine): all eleven runs end
``BENCH PASS``, 14.2 s of simulation wall time in all (18.98 s with the loop);
``numerics`` takes 2.38 s and 35,086 ``clk`` cycles, against 1.79 s with
two files. The bench build before it took 46.9 s
(``make -f mk/bench.mk bench-build BENCH_JOBS=8``). Polegate-DFC
Verification, section 7, lists every run's cycles and time from this run.

``make function`` (``signoff run --only lock,design,bench,coverage,mutants``
at both levels, 12 min 17 s)::

    dfc_tile: lock, design, bench (14 of 14), coverage, mutants pass
      lines 100 %, branches 98.925 %; mutants 28 of 30 and 19 of 20
    dfc_core: lock, design, bench (15 of 15), coverage, mutants pass
      lines 99.605 %, branches 99.041 %; mutants 30 of 30 and 18 of 20

The shares are those of ci_fc7139d.

4 Faults
========

Each fault below was put into a copy of ``rtl/`` outside the repository, the
bench built from it with ``mk/bench.mk`` and only the ``numerics`` run
started. The first two are the one-line faults that every CI test passed at
commit e6db539; the others are faults of the same kind in the neighbouring
decisions, run to see whether the file covers them too. Every one fails the
run. The sample numbers count from the first sample of ``numerics.hex``, so
samples 13 to 16 are those of ``rounding.hex``; samples 8 to 12 are
``carry.hex``'s and 0 to 7 ``numerics.hex``'s.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - First failure of the ``numerics`` run
   * - ``dfc_fp32_add.sv`` line 246: ``left_round = sum_magnitude[1] ||
       (sum_magnitude[0] || sum_magnitude[2])``
     - sample 13, lanes 0 to 31: 0xAB00 where 0x0000 is due (32 of 64
       outputs differ)
   * - ``dfc_lane.sv`` line 174: sticky OR over ``ring_sum[14:1]``
     - sample 13, outputs 35, 40 and 59: 0x4500, 0x4500 and 0xC500 where
       0x4501, 0x4501 and 0xC501 are due; 16 failures in the run
   * - ``right_round`` with ``||`` after the round bit
     - sample 10 (``carry.hex``), output 63: 0x4D80 where 0x0000 is due
   * - ``right_round`` sticky OR over ``sum_magnitude[2:1]``
     - sample 14, output 31: 0x0D00 where 0x0000 is due
   * - ``right_round`` sticky OR over ``sum_magnitude[1:0]``
     - sample 13, output 60: 0xC501 where 0xC500 is due
   * - ``level_round`` with ``||`` after the round bit
     - sample 8 (``carry.hex``), output 63: 0x6F20 where 0x0000 is due
   * - ``level_round`` sticky OR over ``sum_magnitude[1]`` alone
     - sample 14, output 63: 0x5D80 where 0xD101 is due
   * - ``level_round`` sticky OR over ``sum_magnitude[0]`` alone
     - sample 14, output 63: 0x6F00 where 0xD101 is due
   * - ``left_round`` without the last bit (``sum_magnitude[1] &&
       sum_magnitude[0]``)
     - sample 8 (``carry.hex``), output 63: 0x7020 where 0x0000 is due
   * - ``left_round`` without the sticky bit (``sum_magnitude[1] &&
       sum_magnitude[2]``)
     - sample 13, output 31: 0x0A80 where 0x0000 is due
   * - ``round_up`` with ``||`` after bit 15
     - sample 1 (``numerics.hex``), output 56: 0x7F47 where 0x7F46 is due
   * - ``round_up`` sticky OR over ``ring_sum[13:0]``
     - sample 13; 10 failures in the run

The faulty copies and their logs were scratch files and are not kept. The
gate-level run of the bench on the final netlists (sign-off ``gatesim``) has
not run with the new file: this machine's build folder did not hold the
layouts, and their stages take about six hours from an empty folder.
