EIEOS pair run at seeds 6, 19 and 20
====================================

The top testbench's ``eieos_pair`` run passed at its sign-off seed but failed at seeds 6, 19 and 20,
at each commit on which it was tried. The failures come from the testbench, not the design. Two
training sets of the run were bit for bit the same, and the checker took the later of the two for
the one that was sent. The transmit lane forwarded every block that the specification asks for.

The failure
-----------

At seed 6 on commit ea757a3 the run fails in its second part, where lane 0 alone as an x1 link locks
at every bit offset. Each of its 64 steps sends an EIOS, line noise, an EIEOS, 20 TS1, the EIEOS
that ends the window in which blocks may be lost, 6 TS1, one more EIEOS and 2 TS1::

    BENCH FAIL 10187.5 ns lost block: tx lane 0 skips block 1051 (kind 4) of rx lane 0
    ...
    BENCH FAIL 10187.5 ns lost block: tx lane 0 skips block 1054 (kind 4) of rx lane 0
    BENCH FAIL 10191.5 ns block mismatch: tx lane 0 block 1059 (kind 4) of rx lane 0 differs at bit 26: ...
    BENCH FAIL 10191.5 ns stale block: tx lane 0 sends block 1052 of rx lane 0 again after block 1058
    ...
    607 checks, 16 failures, 20296 ns simulated, 301 transmit seed loads checked

Seeds 19 and 20 fail in the same way at blocks 987 and 571.

Cause
-----

Both scramblers are loaded with the lane's seed after every EIEOS (the *Interface* document, section
Scrambler), so training sets at the same distance from an EIEOS carry the same key. The testbench
gives every TS1 of the run the same fields except symbol 3, which it draws at random. At seed 6,
symbol 3 of block 1051 (the first TS1 after the EIEOS that ends the loss window) and of block 1058
(the first TS1 after the next EIEOS) both came out ``2E``, so the two blocks are the same 130 bits.
The testbench's trace of receive lane 0 (``+debug_rx=01``) shows it::

    10123.3 rx 0 block 1050 kind 2 sync 01 symbols 16 at bit 200072: 00 00 00 00 ff ff ff ff
    10127.3 rx 0 block 1051 kind 4 sync 01 symbols 16 at bit 200202: 1e bc 94 2e 6d c6 d8 ce
    10155.2 rx 0 block 1058 kind 4 sync 01 symbols 16 at bit 201112: 1e bc 94 2e 6d c6 d8 ce

After the EIOS of block 1028 the transmit lane goes idle, and the checker searches the output for
any data block or training set of the receive lane. Lane 0 locks again, the link re-forms, and
transmit lane 0 starts at block 1051, the alignment point after EIEOS 1050, which reaches the
checker at 10187.5 ns. Block 1058 was already in the receive stream, from 10155.2 ns on. Of the
blocks after the last one checked, the search takes the latest whose bits match, so it anchored on
1058 and reported 1051 to 1057 as skipped (it prints the first four). The next block sent, 1052, was
then compared with 1059 and differed only in symbol 3 (bit 26), and 1052 to 1056 and 1051 were
reported as sent again. At seed 19 the pair is 987 and 994 (``64``), at seed 20 it is 571 and 578
(``C7``). Each step has this chance of 1 in 256, so about one seed in five fails. Seeds 21 to 60
failed 10 times.

A copy of the checker that takes the earliest matching block instead passes seeds 6, 19 and 20 with
the stimulus unchanged (608, 608 and 607 checks, no failures). Its one ambiguous choice in each run
is the pair above, and every block from 1051 to 1059 is then checked bit for bit in order. The same
copy fails at seeds 25, 35, 54, 55 and 60, where the pair is 21 blocks apart and the earlier block
lies in the loss window and was not sent (at seed 25, blocks 2022 and 2043, where the lane sent from
2043, the alignment point after EIEOS 2042). A choice by one block cannot be right in both cases, so
this copy is not a fix.

Decision
--------

The *Interface* document, section Transmit, requires:

    The transmitted bits equal the received bits of the selected receive lane, except that each
    SKP ordered set can be one ``AA`` word longer or shorter, the TS1 and TS2 retimer fields are
    rewritten, and the blocks before the first alignment point of a link are not sent. After a
    re-form the bits are exact from the first alignment point when it follows an EIEOS, and
    otherwise from the next EIEOS.

The specification's section Deskew alignment defines the point: "An alignment point is the first
block that is not an EIEOS after one or more EIEOS". Block 1051 is an alignment point that follows
an EIEOS, and the link had formed by then, since the lane sent it. Block 1051 and every block after
it must therefore leave exact, and they do. Nothing in the specification lets the transmitter skip
to a later block with the same bits. The fault is in the testbench, which made two blocks within the
checker's reach identical and then could not tell which one was sent. The RTL is not changed.

Proposed change
---------------

The testbench draws symbol 3 of each training set as before and, when the value is one of the last
64 sets of the link, moves it up until it is not. The number of random draws stays the same, so a
run's stimulus changes only in the values that repeated. No unit of the design reads symbol 3 (the
tracker reads symbols 4 and 6, the rewrite symbol 5), as read from the RTL. Two sets can only be
confused when both lie after the last block checked and the later one has already been received. The
longest loss window of the runs, the wake sequence in training, holds 52 sets, and at seed 6 the
receive stream was 9 blocks ahead of the output, so 64 sets cover it. That reach was not measured in
every run. The change, to ``model/rtmr_model_pkg.sv``::

    +    // Training sets at the same distance from an EIEOS carry the same scrambler key, so they
    +    // differ only in symbol 3. The checker finds a block by its bits, and two equal sets a few
    +    // blocks apart read as a skip to the later one, so symbol 3 is not reused within 64 sets.
    +    bit [7:0] recent_fast_training [$];
    +
    +    function bit recently_used(bit [7:0] value);
    +      foreach (recent_fast_training[i]) begin
    +        if (recent_fast_training[i] == value) begin
    +          return 1'b1;
    +        end
    +      end
    +      return 1'b0;
    +    endfunction
    +
         function void add_training(logic [2:0] kind, int count, training_fields fields);
           for (int i = 0; i < count; i++) begin
             block_plan plan = make(kind);
    +        bit [7:0] value = 8'($urandom);
    +        while (recently_used(value)) begin
    +          value++;
    +        end
    +        recent_fast_training.push_back(value);
    +        if (recent_fast_training.size() > 64) begin
    +          void'(recent_fast_training.pop_front());
    +        end
             plan.fields = fields.copy();
    -        plan.fields.fast_training = 8'($urandom);
    +        plan.fields.fast_training = value;
             script.push_back(plan);
           end
         endfunction

At seed 1 it moves 744 values over the twelve runs (563 of them in ``eieos_pair``). It was first
applied to a copy of commit ea757a3, then committed to the testbench model, where ``make bench``
passes all twelve runs and ``eieos_pair`` passes at seeds 1 to 60.

Results
-------

Every run used the bench program that the Makefile builds, one test at a time with ``+test=NAME
+seed=N +period_ns=0.941`` as ``make bench`` gives it.

=================================  ====================================  =======================
runs                               commit ea757a3                        with the change
=================================  ====================================  =======================
``eieos_pair``, seeds 1 to 20      17 pass, fail at 6, 19, 20            20 pass
``eieos_pair``, seeds 21 to 60     30 pass, fail at 25, 27, 29, 35, 47,  40 pass
                                   52, 54, 55, 59, 60
the twelve runs, seeds 1 to 5      60 pass                               60 pass
``eieos_pair``, seed 6             607 checks, 16 failures               608 checks, 0 failures
=================================  ====================================  =======================

Every failure at seeds 21 to 60 starts, at the time of its first failure line, at a pair of equal
training sets 7 blocks apart on the x1 link, as at seed 6. At seed 35 a third set, 21 blocks
earlier, was equal too (blocks 1094, 1115 and 1122, of which 1115 was sent). Pairs 21 blocks apart
alone (seeds 25, 54, 55 and 60) and a pair 16 blocks apart on every lane of the x8 link (seed 52)
raised no failure under the latest-match rule.

What was not checked
--------------------

The checker's loss detection is not changed, so no bad case was written for it here. The checker
still takes the latest of equal blocks, and a stimulus that repeats a training set within its reach
would again read as a loss. A checker that waits for the next block to tell equal candidates apart
would remove that, and was not written. The sign-off bench, its mutant draw and its coverage were
not run with the change.
