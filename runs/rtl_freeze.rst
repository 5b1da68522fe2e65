RTL freeze
==========

The RTL is frozen at commit 3355a74, the last commit that changes ``rtl/``. From then on an
RTL change needs a reason from a report, a review finding or a failing test, named in its
commit.

At the freeze the twelve runs of the top testbench pass at seeds 1 to 8, the lane's sign-off
coverage is 99.0% of lines and 98.1% of branches, and coverage is part of CI. Two RTL faults
are known and listed in ``signoff/pending`` with the test that shows each:

- the malformed-EIEOS flag (error bit 2) is set on one word of the block, not on all, which the
  lane bench (``make lane-bench``) shows;
- ``mgmt_link_idle`` falls again 3 cycles after it rises when the PHY holds its receive reset
  after an EIOS, because ``core_wake`` stays high until the lane has drained, which the bench
  shows with ``+test=idle +idle_hold``.
