R38: area levers for release 1.1, measured at unit synthesis and on the bench
=============================================================================

Release 1.0 synthesizes to 127,320 cells, and the line store's row loaders and the gather's
sample windows hold 86,650 of them. The plan's section "Area recovery (release 1.1)" names two
levers, two words in flight a row instead of three and a merge of the quarter rings with their
window rows, and two smaller items. Each was measured before it was chosen, on commit d909e77's
RTL at ``RADIUS`` 6.

Unit synthesis
--------------

``scripts/unit_synth/run.sh MODULE PARAMETER=VALUE ...`` runs the flow's own synthesis steps
(``do-yosys-canonicalize``, ``do-yosys``) on one module with ``flow/config.mk``, the Makefile's
don't-use list and the platform copy without SLVT, and prints the counts of its
``synth_stat.txt``. The loaders' totals agree with the release's whole-design attribution within
4%. The windows come out 12 to 25% larger alone, because the whole-design attribution counts the
column and centre selects behind each window's stage register with the gather and the blend
(1,914, 1,244 and 1,068 cells in the unit netlists); without them they agree within 5%.

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 12 10 14

   * - unit
     - ring words
     - cells
     - flops
     - clock gates
     - area (um2)
   * - luma loader
     - 3
     - 22,432
     - 6,422
     - 96
     - 3,724.93
   * - luma loader
     - 2
     - 18,370
     - 4,638
     - 70
     - 2,926.26
   * - quarter luma loader
     - 3
     - 20,098
     - 7,815
     - 122
     - 3,715.47
   * - quarter luma loader
     - 2
     - 15,257
     - 5,484
     - 88
     - 2,703.10
   * - range loader
     - 2
     - 2,370
     - 967
     - 16
     - 436.35
   * - chroma loader
     - 3
     - 10,594
     - 3,410
     - 52
     - 1,827.89
   * - chroma loader
     - 2
     - 8,386
     - 2,448
     - 38
     - 1,393.15
   * - quarter chroma loader
     - 3
     - 6,473
     - 1,854
     - 31
     - 1,044.83
   * - quarter chroma loader
     - 2
     - 5,107
     - 1,368
     - 24
     - 801.70
   * - luma window
     -
     - 8,362
     - 2,652
     - 49
     - 1,444.91
   * - quarter luma window
     -
     - 10,765
     - 3,947
     - 68
     - 1,972.56
   * - chroma and quarter chroma window (each)
     -
     - 5,035
     - 1,691
     - 33
     - 892.28

Two words instead of three remove 12,477 cells from the four loaders (59,597 to 47,120), 5,563
flops, 81 clock gates and 2,489 um2: luma 4,062, quarter luma 4,841, chroma 2,208 and quarter
chroma 1,366. The flops saved are one word a row and a third of the coarse select copies, as the
RTL predicts.

Bench with two-word rings
-------------------------

The locked bench was run on the RTL with only the ring depth changed (``signoff run --only
bench``). Every data check passed in each variant; the workload run fails when a pixel beat
waits or when output lines come more than 113 cycles apart, the pass period that the
specification gives and the bench holds:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ring words (luma and chroma / quarter and quarter chroma)
     - ``luma_per_cycle``
     - longest line pass
     - workload run
   * - 3 / 3 (release 1.0)
     - 2.0000
     - 113
     - pass
   * - 3 / 2
     - 2.0000
     - 126
     - fail (lines 126 cycles apart)
   * - 2 / 3
     - 1.9521
     - 144
     - fail
   * - 2 / 2
     - 1.9238
     - 147
     - fail

With two words on the quarter memories, the prefill of 17 quarter rows and 3 range rows on one
port makes the pass 126 cycles: within the plan's 128, as the review's finding 14 expected
(about 124), but over the 113 cycles that the bench holds, so the quarter lever fails the bench
and is not taken. Two words on the quarter chroma memory alone give 116, which fails too. The
luma and chroma banks need more: their rows all cross a word boundary in the same cycle, so with
two words a row waits for the write and up to three other rows of its bank, and the pass grows
to 144 cycles.

Phased packing
--------------

A trial of the plan's phase on the luma and chroma lines (a line in slot s packed s mod 6
columns further on, every row fetching the largest word count of any phase, 17 at ``RADIUS``
6), with two-word rings, still gave a pass of 128 cycles while line writes won every cycle. A row
frees a word and needs the next six or seven columns later, and a request takes six cycles from
there to an extract, so a two-word row has no slack for a write on its bank. With line writes
held in the macro wrapper's write register until a cycle without a read of that bank, the trial
passes the bench 12 of 12 with ``luma_per_cycle`` 2.0000 and a pass of 113 cycles, and its
stream loader, bank controller and read path proofs were brought to the new structure. At
``RADIUS`` 9 it gives 126 cycles, where release 1.0 already gives 116; both fail the bench's 113
at that radius.

The trial was then written without run-time ``/`` and ``%`` (see R37) and synthesized alone.
Its flip-flops fall as expected, but the phases add about 1,700 cells of their own (the phase
multiplexers ahead of the select registers, the flags and select decodes of each phase), so the
cells barely move:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - unit
     - cells
     - flops
     - clock gates
     - area (um2)
   * - luma loader, three words
     - 22,453
     - 6,422
     - 96
     - 3,727.79
   * - luma loader, phased, two words
     - 21,714
     - 4,721
     - 70
     - 3,276.86
   * - chroma loader, three words
     - 10,599
     - 3,410
     - 52
     - 1,823.87
   * - chroma loader, phased, two words
     - 10,408
     - 2,499
     - 38
     - 1,599.44
   * - bank controller, before
     - 6,658
     - 2,189
     - 16
     - 11,301.77
   * - bank controller, with waiting writes
     - 6,837
     - 2,189
     - 16
     - 11,319.99

The phased lever saves 930 cells in the two loaders and costs 179 in the bank controller, about
750 cells in all, below the 2,000 that a lever must save, so it is left out. Its proofs also
grow from under 4 min to 19 to 22 min for the luma tasks, which would put CI over its 20
minutes. The trial's RTL is kept outside the project; it was not timed.

Merged quarter rings and windows
--------------------------------

Not synthesized, because the count rules it out once the quarter rows hold two words. A quarter
row's window is 17 means, 170 bits, which span three 128-bit words whenever they start past bit
86 of a word. A merged row must hold those three words and fetch the next one while the window
moves, so it needs four words, 512 bits, where a two-word ring and its window row hold 256 + 170
= 426. The merge would add flops and grow the offset select from 17 to about 51 inputs an output
bit, so it is left out.

Shared select copies
--------------------

Counted from the RTL at two words a row: the coarse and fine select copies cost 1,008 flops and
47 clock gates over the five loaders. Sharing one copy between two rows within the 32-load limit
saves about 160 cells, and between four rows about 290; without the limit, 477 and 741, with up
to 128 loads a select bit. Each is below the 2,000 cells that a lever must save, so it is left
out. The 1,917 buffers that synthesis puts on the selects follow the loads, not the copies.

What this leaves
----------------

Neither lever of the plan passes both the bench's 113-cycle pass and the 2,000-cell bar: two
words on the quarter memories save 6,207 cells at unit synthesis but make the pass 126 cycles,
and the phased luma and chroma loaders pass the bench but save about 750 cells. The
110,000-cell goal, 17,328 cells under release 1.0's 127,328, therefore needs another lever: a
quarter prefill that fits 113 cycles with two words a row (for example a prefetch of the next
pass's first two words, which the two-word ring cannot hold today), or a change in the windows
(28,186 cells alone) or the pyramids (10,706). Not run: timing of any unit, the phased trial's
full-design synthesis, pass sequencer proofs, mutants and coverage.
