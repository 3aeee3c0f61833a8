PHASE writes while the loops run: the vector set retune (run r50)
=================================================================

A stitcher register block that takes a held ``reg_valid`` as a new transfer in every cycle, the
line ``in_transfer <= reg_valid & (in_transfer | accept);`` of ``stitcher_registers.v`` with its
``|`` turned into ``&``, passed every bench run of commit ``2bb2124``. The top holds
``reg_valid`` until the answer has come back, so the stitcher sees it high for three cycles and
the faulty block repeats a write in each of them. A repeated write of one value changes nothing
in a configuration register, and the top takes only the first ``reg_ready``. A capture read
reads its buffer once more a frame later and raises a second ``reg_ready`` a few cycles after
the answer, before the transfer's handshake has closed, so the top ignores it. The repeats show
where something else changes the register between them: a loop step of ``PHASE`` k taken one
or two cycles after the write landed, which the repeat overwrites, or a ``STATUS`` event in
those cycles, which the repeated clear drops. No run wrote ``PHASE`` while the loops ran, and
none placed an event there.

What was added
--------------

- The reference model takes ``PHASE`` k writes in traffic while the loops run, by the rule in
  the Hamster-SBC plan, section Loop arithmetic: the write lands at the end of cycle c + 1,
  crossover k takes its step of frame f in cycle 4f + k + 59, and the first step from c + 2 on
  starts from the written value. Other stitcher writes in traffic still raise an error.
- The vector set retune: the loops run from sample 0 on one tone in each crossover, with the
  coherence threshold at 0 so that no crossover holds after the first six frames; each
  ``PHASE`` k is written four times while they run, in slots of the four residues modulo 4,
  and band 0 takes four ``DESKEW`` writes, also one in each residue. The model gives 18 streams
  over latencies 0 to 17, one for each latency, and every write in a run takes the same latency,
  since all partitions share the bus. The set's ``alt.hex`` holds 59,546 differing words of the
  bench's 65,536.
- ``test=loop`` runs the set after tracking, through the same task as the traffic and training
  sets, and fails when no stream matches every output sample.
- The model self-test ``test_phase_write_in_traffic`` checks the rule's boundaries, that the
  loops run as without the write up to its step and that this step starts from the written
  value, and that the model refuses other stitcher writes in traffic and ``PHASE`` writes while
  the loops hold.
- ``model/make_vectors.py`` now gives each set a fixed seed. All eleven earlier sets came out
  byte for byte as committed.

Results
-------

The whole bench (``signoff run signoff/sbc_top.toml --only design,bench`` on the files of commit
``f1c6c84``) passed, 16 of 16 items, the loop run taking 1.5 s of the bench's 5.3 s::

   retune: 16 writes in traffic, 18 model streams over latencies 0 to 17, 59546 differing words
   retune: all 4000 output samples match model stream 6, writes reach the partitions at latency 6

Latency 6 is the one that the traffic set finds. A copy of the checkout took the fault at line
80 of ``rtl/stitcher/stitcher_registers.v``::

   sed -i '80s/(in_transfer | accept)/(in_transfer \& accept)/' rtl/stitcher/stitcher_registers.v

On it the same command failed the bench in the loop run, and in no other::

   ERROR 29133.5 ns: retune: no model stream matches, the nearest (6) differs in 2916 samples from sample 996

CI (``.ci/run`` in a fresh clone with an empty home folder) passed at commit ``f1c6c84`` in 14.7
minutes: the function checks of every level with the set in place, with the same three
surviving mutants as before (the band channel's #11, the stitcher's #12 and #108), and the
model self-test with ``test_phase_write_in_traffic``.

``runs/r50_phase_write_offsets.py`` runs the model at latency 6 with only the ``PHASE`` writes
moved, the band writes in place. Moved by -2, -1, +1 and +2 cycles they change 3,512, 3,487,
2,756 and 2,997 of the 4,000 output samples, from sample 486, 486, 1,242 and 988, so the set
fixes the rule to the cycle.

Not run
-------

- The set has run on the RTL only. The sign-off runs r46 and r47, ``make full_gatesim`` and the
  four-state runs on the final netlists predate it, and the routed databases were not at hand
  this session. The RTL did not change, and each final netlist is proved equal to it.
- The fault's other effect, a ``STATUS`` event in the two cycles after a clearing write landed
  and cleared again by the repeats, is still met by no run: on its own it would pass the bench.
