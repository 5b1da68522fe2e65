CI run
======

``.ci/run`` was run end to end on a fresh clone at commit 0d9c307, with an empty ``HOME`` and no
other environment than ``PATH``. It took 37 minutes, mostly the mutant draws (8 minutes for the
lane, 20 for the top)::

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
yet name; commit 16f6b56 lists it, so the step ends open. Coverage joined the sign-off steps
after this run and was not part of it; both levels passed it in their whole runs. CI is over its
20-minute aim because of the mutant draws.
