CI run
======

``.ci/run`` was run end to end on a fresh clone at commit 0d9c307, with an empty ``HOME`` and no
other environment than ``PATH``. It took 37 minutes against the 20-minute aim, because its steps
ran one after another and the two mutant draws alone took 28 minutes (8 for the lane, 20 for the
top)::

    ci-signoff-lane        pass    463 s
    ci-signoff-top         FAIL   1197 s
    synth-lane             pass      6 s
    lane-place             pass     18 s
    equiv-lane-placed      pass     13 s
    signoff-early-lane     pass    199 s
    check-floorplan-lane   pass      3 s
    check-guards           pass    176 s
    lane-views             pass     16 s
    synth-top              pass      0 s
    signoff-early-top      pass    102 s

The top's step failed on its mutant draw (18 of 30), which that commit's pending list did not
yet name. Commit 16f6b56 lists it, so the step ends open.

Side by side
------------

The steps share nothing but the sources and the two synthesized netlists, so ``make ci`` now runs
four chains at once: the lane's sign-off run, the top's sign-off run, the lane's flow chain
(synthesis, placement, equivalence, early sign-off, floorplan check, timing views, guard cases)
and the top's chain (synthesis, early sign-off). Every step keeps its own make call, its own log
in ``build/ci/`` and its time, and a failed step lets its chain go on, so one failure hides no
other. Two make calls that stamp the same stage at once would race on the stamp file, so the
guard cases, which stamp the top's synthesis, wait for the top's synthesis step, and the top's
early run takes the netlist as it stands. ``.ci/run`` gives the top's sign-off run half of the
machine's cores, the lane's a quarter and the flow chains the rest, since the top's mutant draw
is the longest step. Every step of the earlier run is kept.

Run
---

``.ci/run`` was run on a fresh clone at commit 740148b, with an empty ``HOME`` and only ``PATH``
and ``CI_CORES=3`` in the environment, which gives every chain one thread. The machine was
shared with other work at a load of 13 to 23 on its 15 cores, so the run times the structure and
each step at one thread, not CI's own settings.

It passed every step in 4,994 s (83 minutes), the time of its longest chain. The mutant draws
of both levels stay open on the pending list, as before, so their steps pass::

    ci-signoff-lane        pass   2174 s  ended 12:31:17
    ci-signoff-top         pass   4993 s  ended 13:18:16
    synth-lane             pass     18 s  ended 11:55:21
    lane-place             pass     65 s  ended 11:56:26
    equiv-lane-placed      pass     66 s  ended 11:57:32
    signoff-early-lane     pass    814 s  ended 12:11:06
    check-floorplan-lane   pass      3 s  ended 12:11:09
    lane-views             pass    216 s  ended 12:14:45
    check-guards           pass     89 s  ended 12:16:14
    synth-top              pass     40 s  ended 11:55:43
    signoff-early-top      pass    650 s  ended 12:06:33
    11 passed, 0 failed, 4994 s in all

The steps add up to 9,128 s, so running them side by side took 55% of that, and the top's
sign-off run alone set the total. Of its 4,993 s, the testbench and coverage took 1,388 s and the
mutant draw the rest.

==========================  ====================  ====================================
figure                      commit 0d9c307        commit 740148b
==========================  ====================  ====================================
order of the steps          one after another     four chains side by side
threads                     4 for every step      1 for every chain, on a shared
                                                  machine
top's sign-off run          1,197 s               4,993 s
lane's sign-off run         463 s                 2,174 s
lane's flow chain           431 s                 1,271 s
top's chain                 102 s                 690 s
whole run                   2,220 s (37 min)      4,994 s (83 min)
==========================  ====================  ====================================

Estimate
--------

The whole run at CI's own settings was not timed, because the machine was shared. The estimate
for a CI machine of 15 cores, where ``.ci/run`` gives the top's sign-off run 7 threads, the
lane's 3 and the flow chains 5, rests on the two runs above. The sign-off runs and the early
sign-off runs took 4.1 to 6.4 times as long at one thread (on a loaded machine) as at four, so
they scaled at least in proportion up to four threads. At that rate the top's sign-off run takes about
1,197 x 4 / 7 = 684 s at 7 threads, the lane's about 463 x 4 / 3 = 617 s at 3, and the lane's
flow chain at most its 431 s at four threads. The run would then end in about 12 minutes, set by the top's mutant
draw. If the draw gained nothing beyond four threads, the top's run would stay at 1,197 s and the
whole run at about 20 minutes. A plain ``make ci`` with the default of 4 threads a chain needs 16
threads and also ends after about 20 minutes.

Not checked
-----------

The speed-up of the mutant draw beyond four threads was not measured, so the 12 minutes are an
estimate. The earlier run's figures were taken at commit 0d9c307, on the sources of that time.

Release commit
--------------

CI ran the release commit on its own machine and failed after 2,749 s, on the top's early
sign-off run alone::

    ci-signoff-lane        pass   2746 s  ended 17:52:59
    ci-signoff-top         pass   1025 s  ended 17:24:18
    signoff-early-lane     pass    231 s  ended 17:11:59
    signoff-early-top      FAIL    139 s  ended 17:09:44
    10 passed, 1 failed, 2746 s in all

The early run fails on the chain ports in ``func``, the item that the whole run lists as open
with a reason that starts with ``tool:`` (``rtmr_top:constrained:*/func``). An early run reads only
pending rows of its own, whose key starts with ``early/``, so the same three items now stand there
with the same reason, and the step ends open. The same early run on the placed top gives::

    OPEN  constrained  16 of 19 items passed, 169 s
    SIGNOFF PARTIAL rtmr_top (not signed off): 4 passed; open: constrained; ...

The lane's sign-off run has become the longest chain, since its bench now holds the lane's own
testbench with its sustained run: 2,746 s on a quarter of CI's cores, against 1,025 s for the
top's run on half. ``.ci/run`` now gives the lane's run half of the cores, the top's a third and
the flow chains the rest. A failed step also prints the last lines of its log, so the run's own
output shows the cause.

``.ci/run`` was then run on a fresh clone of commit 48283df, with an empty ``HOME``, only
``PATH`` and ``CI_CORES=3``, beside other work on the machine. Every step passed, the lane's and
the top's early runs included, in 4,489 s (75 minutes) at one thread a chain::

    ci-signoff-lane        pass   2998 s  ended 20:20:58
    ci-signoff-top         pass   4489 s  ended 20:45:49
    signoff-early-lane     pass    451 s  ended 19:39:52
    signoff-early-top      pass    234 s  ended 19:35:13
    11 passed, 0 failed, 4489 s in all

At one thread a chain the top's run is again the longest, so the new share of cores does not show
here. On CI's own machine the lane's run took 2,746 s on a quarter of the cores and the top's
1,025 s on half; with half for the lane and a third for the top both should end in about 23 to
25 minutes, if they scale with threads as before. That is an estimate, not a run.

A second fresh clone, of commit 61b1d75 with ``CI_CORES=8`` (the lane's sign-off run on 4
threads, the top's on 2, the flow chains on 2), passed every step in 2,386 s (40 minutes), beside
other work on the machine::

    ci-signoff-lane        pass   2386 s  ended 21:48:57
    ci-signoff-top         pass   2267 s  ended 21:46:58
    11 passed, 0 failed, 2386 s in all

The two sign-off runs end within two minutes of each other, so on eight cores the shares are
close to balanced; on CI's own machine, with more cores, both grow.

On CI's own machine the landing of commit 7aec19b, with the lane's run on half the cores and the
top's on a third, passed in 1,877 s (31 minutes), against 2,749 s (46 minutes) for the release
commit before the new shares. The step times of that run are not kept by CI for a passing run, so
which chain ended last is not known here. It is still over the 20-minute aim.

A fresh clone of commit 161fbbd, with the two-mode lane views, the merge check in the lane's chain
and the lane bench's exact read-start check, ran ``.ci/run`` with an empty ``HOME``, only ``PATH``
and ``CI_CORES=6`` (lane sign-off 3 threads, top 2, flow 1), beside the top's release run for the
first 45 minutes. Every step passed, in 3,181 s (53 minutes)::

    ci-signoff-lane        pass   3180 s  ended 02:15:01
    ci-signoff-top         pass   2840 s  ended 02:09:21
    signoff-early-lane     pass    569 s  ended 01:32:49
    check-merge-views      pass      1 s  ended 01:32:53
    lane-views             pass    170 s  ended 01:35:43
    signoff-early-top      pass    276 s  ended 01:26:53
    12 passed, 0 failed, 3181 s in all

The six view sessions of ``lane-views`` took 170 s with the lane's route behind them, against
216 s for the three of an earlier run; the machine was shared both times, so these are not
figures of CI's own machine.

On CI's own machine the landing of commit d3a89f1 passed in 2,143 s (36 minutes).

A fresh clone of commit af09c31, with the chain-port bound in ``func``, the new step
``signoff-early-top-views`` (the top's early run on its synthesized netlist once the lane's views
exist) and the bench's per-cycle output checks, ran ``.ci/run`` with an empty ``HOME``, only
``PATH`` and ``CI_CORES=3`` (one thread a chain), beside the first release build of 1.2. Every
step passed, in 4,875 s (81 minutes)::

    ci-signoff-lane        pass   3224 s  ended 06:44:52
    ci-signoff-top         pass   4873 s  ended 07:12:21
    lane-views             pass    209 s  ended 06:04:39
    check-guards           pass     93 s  ended 06:06:12
    signoff-early-top-views pass    211 s  ended 06:09:43
    signoff-early-top      pass    261 s  ended 05:55:44
    13 passed, 0 failed, 4875 s in all

The new step runs at the end of the lane's flow chain, which ended after 1,115 s, well before the
two sign-off runs, so it adds nothing to the whole run. Its early run passes ``exceptions`` (3 of 3)
and ``constrained`` (19 of 19) with the lane's views present. The top's sign-off step kept its
mutant draw open at 25 of 30, as the pending list says.

A fresh clone of commit c2090c0, the records of release 1.2 on top of its design, ran ``.ci/run``
with an empty ``HOME``, only ``PATH`` and ``CI_CORES=12`` (lane sign-off 6 threads, top 4, flow
2) on an otherwise idle machine. Every step passed, in 1,813 s (30 minutes)::

    ci-signoff-lane        pass   1813 s
    ci-signoff-top         pass   1614 s
    lane-views             pass    122 s
    signoff-early-top-views pass    131 s
    signoff-early-top      pass    187 s
    13 passed, 0 failed, 1813 s in all

The lane's sign-off run is again the longest chain. Twelve cores are fewer than CI's own machine
has, so this is not CI's figure; it is still over the 20-minute aim.

A fresh clone of commit 1b701ba, which adds the ECO configuration's ``lock``, ``design`` and
``bench`` groups to the top's chain after the patches are applied, ran ``.ci/run`` with an empty
``HOME``, only ``PATH`` and ``CI_CORES=12``, beside 3 threads of other work. Every step passed,
in 1,932 s (32 minutes)::

    ci-signoff-lane        pass   1932 s  ended 16:36:29
    ci-signoff-top         pass   1713 s  ended 16:32:50
    ci-signoff-eco         pass    764 s  ended 16:20:09
    signoff-early-top-views pass    193 s  ended 16:18:51
    signoff-early-top      pass    177 s  ended 16:07:25
    14 passed, 0 failed, 1932 s in all

The ECO step ends long before the two sign-off runs, so the lane's chain still sets the time.

CI's own run of commit b3eb0aa took 1,918 s (32 minutes) and failed one step. The top's sign-off
step caught 26 of the 30 mutants of its general draw with the benches of commit c092996, so the
pending row that had listed the draw as open held nothing that fails, and sign-off fails a row that
holds nothing::

    ci-signoff-lane        pass   1917 s  ended 16:18:46
    ci-signoff-top         FAIL   1729 s  ended 16:15:38
    lane-views             pass     55 s  ended 15:50:09
    check-guards           pass     38 s  ended 15:50:47
    signoff-early-top-views pass     59 s  ended 15:51:46
    signoff-early-top      pass     73 s  ended 15:48:07
    12 passed, 1 failed, 1917 s in all

The row is removed. The four survivors of the general draw are 3, 11, 17 and 27, those of the
earlier draws. The lane's flow chain ended within 5 minutes, so the two sign-off runs set CI's time.

A fresh clone of commit eef35c2, which drops that row, ran ``.ci/run`` with an empty ``HOME`` and
only ``PATH`` on this machine's 15 cores (lane sign-off 7 threads, top 5, flow 3), otherwise idle.
Every step passed, in 2,067 s (34 minutes)::

    ci-signoff-lane        pass   2067 s  ended 18:27:53
    ci-signoff-top         pass   1949 s  ended 18:25:55
    lane-views             pass     66 s  ended 17:57:23
    check-guards           pass     41 s  ended 17:58:04
    signoff-early-top-views pass     57 s  ended 17:59:01
    signoff-early-top      pass    108 s  ended 17:55:21
    13 passed, 0 failed, 2067 s in all

The top's step caught 26 of 30 mutants again, so its mutant check passes with no pending row.

CI's own run of commit 50e7ab7 passed every step in 1,985 s (33 minutes).

A fresh clone of commit e5b3a92, with the bench scenario ``late_rejoin`` and the rejoin repair of
the deskew, ran ``.ci/run`` in the same way (empty ``HOME``, only ``PATH``, lane sign-off 7
threads, top 5, flow 3) on an otherwise idle machine. Every step passed, in 2,117 s (35 minutes)::

    ci-signoff-lane        pass   2116 s  ended 23:45:24
    ci-signoff-top         pass   2047 s  ended 23:44:15
    lane-views             pass     62 s  ended 23:13:52
    check-guards           pass     39 s  ended 23:14:31
    signoff-early-top-views pass     59 s  ended 23:15:30
    signoff-early-top      pass     80 s  ended 23:11:32
    13 passed, 0 failed, 2116 s in all

The new scenario adds about 4 s to each run of the top's bench line that holds it, which the
top's mutant draw repeats, so the top's step took 98 s longer than at commit eef35c2.

A fresh clone of commit c338e3f, with the lane scenarios ``skp_relock`` and ``header_relock`` and
the relock repair of the aligner, ran ``.ci/run`` in the same way (empty ``HOME``, only ``PATH``,
lane sign-off 7 threads, top 5, flow 3) on an otherwise idle machine. Every step passed, in
2,477 s (41 minutes)::

    ci-signoff-lane        pass   2477 s  ended 04:42:05
    ci-signoff-top         pass   2221 s  ended 04:37:49
    lane-views             pass     68 s  ended 04:05:05
    check-guards           pass     46 s  ended 04:05:51
    signoff-early-top-views pass     73 s  ended 04:07:04
    signoff-early-top      pass    101 s  ended 04:02:35
    13 passed, 0 failed, 2477 s in all

The lane's errors line now simulates 17.4 us, against 3.3 us before. Inside the lane's step the
bench check ended at 970 s and the mutant draw at 1,028 s, and the coverage check, which runs the
lines once more with coverage built in, ended last at 2,476 s, so the lane's step took 361 s
longer than at commit e5b3a92.
