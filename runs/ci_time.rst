.. ---------------------------------------------------------------------------
.. ci_time.rst   CI run time from a fresh clone
.. ---------------------------------------------------------------------------

=======================
CI Run Time
=======================

1 Cause and Fix
===============

The CI run of 2b86c45 passed in 1,428 s on the CI host, above the twenty
minutes that each landing's CI aims at. The host was not measured here. All
figures below come from a development machine with 15 cores, with each run
restricted to six of them, while place-and-route runs of other work used the
same machine. They show where the time goes, and their ratios carry over to
the host only as an estimate.

The stage runner gave only each stage's wall time, so it now also gives each
stage's start, its processor time and the ends of the foreground chain and
of the last background stage (86cc9ae). At 86cc9ae the run took 933 s and
4,176 s of processor time. The foreground chain set the end. The short
foreground stages took 104 s for 41 s of processor time, because the 13
unit testbench builds started beside them. The top-level testbench followed
with 660 s and 2,899 s of processor time, 69 % of the run. It built S, ran
the 19 scenarios of S, then built T and ran its 9. The T build began only
after the last S scenario, 469 s into the stage, and ``camera_stop_line300``
alone ran 436 s. The planted faults came
last and ran 169 s, mostly one process on six cores. The synthesis check
synthesized A and then B in the background and ended at 571 s.

The scenarios are bound by the Verilated model. A profile of
``basic_drift`` on S puts 51 % of the time in the active-region evaluation,
13 % in the trigger computation and 9 % in the non-blocking region, with
26 million evaluations for 15.3 ms of simulated time. Verilator -O3, gcc
-O3, link-time optimization and ``--threads 2`` gave nothing (section 4).
A gcc profile from an instrumented replay of ``receive_errors`` made every
scenario about a third faster. The fixes are listed below.

* 53d7d38: the S and T models are Verilated once and compiled twice. The
  first build is instrumented and replays ``receive_errors``, and the second
  is compiled with ``-fprofile-use -fprofile-partial-training``. The build
  fails when the replay writes no profile. The replay's verdict is not
  counted, because the scenario runs again on the second build. Coverage
  builds and A and B keep one plain build.
* 3838943: S and T build and run in one make, so T builds while S runs, and
  the five longest scenarios (``TOP_FIRST``) start first.
* f8093d9: the video testbench is built once instead of twice with the same
  options, because its geometry and layout are run arguments.
* 0c4c045: the synthesis check runs A and B side by side.
* 580652d: the top-level testbench, the longest chain, and the planted faults
  start as background stages with the others.

The run now ends with the top-level testbench and is bound by processor
time. Run 3 took 611 s against 588 s of processor time shared over six
cores.

2 Runs
======

Each run cloned the worktree afresh, set ``HOME`` to an empty folder and ran
CI as root.

::

    git clone /work/wt/ci /tmp/ci-clone-N
    cd /tmp/ci-clone-N && git checkout COMMIT
    HOME=/tmp/ci-home-N TMPDIR=/tmp taskset -c 0-5 sh .ci/run

Runs 1 to 4 ran one at a time on cores 0 to 5. Runs 5 and 6 ran side by
side, on cores 0 to 5 and 6 to 11, so the before and after commits met the
same load. Run 5 started about half a minute after run 6. The load average of the machine, sampled every 30 s, is listed in
section 4. It includes the runs' own queued jobs. Every run passed all 29
stages.

3 Report Lines
==============

The closing lines of run 2 (86cc9ae) and run 3 (580652d) are shown below.

::

    tb-top                       PASS   660s  at  104s  cpu  2899s
    faults                       PASS   169s  at  764s  cpu   204s
    synth-check                  PASS   571s  at    0s  cpu   424s
    foreground stages end at 933 s, background stages at 571 s (synth-check)
    wall time 933 s, processor time 4176 s

    tb-top                       PASS   611s  at    0s  cpu  2249s
    synth-check                  PASS   417s  at    0s  cpu   387s
    faults                       PASS   365s  at    0s  cpu   221s
    foreground stages end at 158 s, background stages at 611 s (tb-top)
    wall time 611 s, processor time 3526 s

The profile replays of run 3 are shown below.

::

    profile run, not counted: PASS receive_errors: 115 passed, 0 failed (exit 0, 50 s)
    profile run, not counted: PASS receive_errors: 132 passed, 0 failed (exit 0, 72 s)

A build whose instrumentation was removed (``top_profile_generate=`` on
the make command line) stopped as it must.

::

    tb-top S: the profile run wrote no profile
    make: *** [tb/top/top.mk:192: /tmp/exp/badprof/S/Vtb_top] Error 1

The planted fault of the top-level testbench (``make -f tb/tb.mk
tb-top-fault``) was still caught on the profiled build, with 169 passed and
1 failed in ``basic_drift``.

4 Before and After
==================

The whole runs are listed below. Run 1 used the stage runner of 2b86c45,
which gives no processor time.

=====  =======  ============  ==========  ===============  ==============
Run    Commit   Arrangement   Wall time   Processor time   Load average
=====  =======  ============  ==========  ===============  ==============
1      2b86c45  alone         913 s       not given        10.5 to 28
2      86cc9ae  alone         933 s       4,176 s          14.7 to 30.5
3      580652d  alone         611 s       3,526 s          5.1 to 27.9
4      580652d  alone         674 s       3,989 s          5.1 to 25.5
5      86cc9ae  side by side  1,258 s     4,304 s          mean 27.7
6      580652d  side by side  926 s       3,667 s          mean 27.7
=====  =======  ============  ==========  ===============  ==============

The wall time fell by 26 to 35 % alone and by 26 % side by side. Scaled by
these ratios, the 1,428 s of the CI host would become about 930 to 1,060 s.

The stages of run 2 and run 3 are listed below, each with its wall time, its
start after the suite's start and its processor time in seconds.

=================  ====  =====  =====  ====  =====  =====
Stage              Before               After
-----------------  ------------------  ------------------
\                  Wall  Start  CPU    Wall  Start  CPU
=================  ====  =====  =====  ====  =====  =====
lint               36    0      8      44    0      8
model-test         36    36     16     66    44     18
constraint-test    16    72     8      20    110    7
crossing-test      1     88     0      1     130    0
hold-test          0     89     0      0     131    0
io-test            1     89     0      2     131    0
region-test        1     90     0      1     133    0
control-sets-test  0     91     0      0     134    0
shell-test         1     91     0      1     134    0
congestion-test    1     92     0      1     135    0
quality-ci         10    93     8      20    136    8
tb-control         0     103    1      2     156    1
tb-cells           1     103    0      0     158    0
tb-top             660   104    2,899  611   0      2,249
faults             169   764    204    365   0      221
synth-check        571   0      424    417   0      387
tb-matcher         82    0      40     123   0      43
tb-pair-buffer     56    0      27     77    0      30
tb-fitter          101   0      62     168   0      68
tb-motion          38    0      15     48    0      16
tb-core-pipeline   109   0      69     173   0      72
tb-seg-front       72    0      35     112   0      40
tb-seg-back        105   0      62     173   0      66
tb-segmenter       82    0      38     122   0      42
tb-sdram           60    0      30     82    0      31
tb-camera          124   0      70     193   0      74
tb-regbus          42    0      16     49    0      16
tb-ethernet        57    0      26     72    0      27
tb-video           197   0      118    245   0      102
=================  ====  =====  =====  ====  =====  =====

The stages that now run beside the top-level testbench take longer in wall
time, because they share the six cores with it.

The build options were compared on S with ``basic_drift`` (170 checks, all
passed in every build), each run on a core of its own. Builds were compared
in batches run at the same time, each with the former build beside them, and
are listed below.

==============================================  ==========  ============
Build of S                                      Run time    Former build
==============================================  ==========  ============
Verilator -O3                                   74.6 s      72.5 s
gcc -O3                                         80.9 s      72.5 s
gcc -O2, -O0 for Verilator's slow-path files    72.5 s      72.5 s
gcc -O2 -flto                                   70.0 s      74.5 s
Verilator ``--threads 2``                       163.1 s     70.9 s
gcc profile of ``receive_errors``               47.6 s      70.9 s
gcc profile of ``receive_errors``, -flto        55.3 s      54.9 s [1]_
==============================================  ==========  ============

.. [1] the profiled build without -flto, in the same batch

The profile also took T's ``pan_limit`` from 130.6 to 90.0 s and S's
``reset_sys`` and ``registers_all`` from 68.6 and 75.6 to 44.6 and 50.8 s.
Repeated runs of one binary differed by up to 7 %. gcc -O1 instead of -O2
for the unit testbenches took 1 to 4 s off each build, left the core
pipeline run unchanged, made the camera run faster and the video run 5 %
slower, about 2 % of the processor time in all, so it was not taken.

5 Failed and Unchecked
======================

The CI host was not measured, and its time after these commits is an
estimate. The machine was shared, and two runs of one commit (3 and 4) differ
by 10 %. The run is now bound by processor time over six cores, so the next
gains must come from less work. What remains is listed below.

* The simulation of the top-level scenarios, about 2,080 s of processor
  time in run 3. Every clock edge of the nine clocks is one evaluation, and the
  active region holds most of the work. No build option beyond the profile
  helped, and the testbench and RTL were not changed.
* The Verilator runtime library is compiled in each of about 30 builds, at
  about 6 s each.
* The planted-fault campaign runs each detector on a clean copy before the
  planted one, so the matcher and front-end testbenches build and run twice
  more than their own stages. That clean run shows that the copy passes, and
  it was kept.
* The synthesis check belongs to the flow and was not changed.

When two CI runs start on one machine at once, the second one's
``apt-get update`` fails on the package list lock, as run 5 did on its first
start.
