DBF interface notes
===================

These notes give what is seen at the ports of ``dbf``: the port list, the
stream handshakes, reset and the outcome wherever two requests can meet on one
port or resource. The function behind the ports (beat layout, parameter
registers, filter and statistics packet) is defined in the DBF debanding
filter specification.

Ports
-----

========================= ===== ===== ======= ====================================================
port                      dir   bits  edge    use
========================= ===== ===== ======= ====================================================
``clk``                   in    1     south   core clock, or the shift clock in scan shift
``rst_n``                 in    1     south   reset, active low, asynchronous from outside
``scan_en``               in    1     south   scan shift enable, also the clock gates' test enable
``scan_in``               in    8     south   scan chain inputs
``scan_out``              out   8     south   scan chain outputs
``in_data``               in    40    west    input beat data
``in_type``               in    2     west    0 pixel, 1 parameter, 2 and 3 reserved
``in_line_end``           in    1     west    last beat of a line
``in_stripe_start``       in    1     west    first beat of a stripe
``in_stripe_end``         in    1     west    last beat of a stripe
``in_valid``              in    1     west    input beat offered
``in_ready``              out   1     west    input beat taken when high with ``in_valid``
``out_data``              out   40    west    output beat data
``out_type``              out   2     west    0 pixel, 2 statistics
``out_line_end``          out   1     west    last beat of an output line
``out_stripe_start``      out   1     west    first beat of an output stripe
``out_stripe_end``        out   1     west    last pixel beat of an output stripe
``out_valid``             out   1     west    output beat offered
``out_ready``             in    1     west    output beat taken when high with ``out_valid``
========================= ===== ===== ======= ====================================================

In functional operation ``scan_en`` is held low. ``scan_in`` is not used then,
and ``scan_out`` carries no function.

Handshakes
----------

A beat moves on a rising edge of ``clk`` at which valid and ready are both
high. The block holds ``out_valid`` and every output field steady from the
cycle it raises ``out_valid`` until the beat is taken. The source of the input
stream must do the same with ``in_valid`` and the input fields. ``in_ready``
and ``out_valid`` are driven straight from flip-flops. The block never makes
``in_ready`` depend on ``in_valid`` in the same cycle, and never makes
``out_valid`` depend on ``out_ready`` in the same cycle.

``in_ready`` can be low in any cycle for the reasons listed under Throughput in
the specification. A source may hold ``in_valid`` low for any number of cycles
between beats, and a sink may hold ``out_ready`` low for any number of cycles.
Neither changes the data of any output beat.

Reset
-----

The minimum reset is 8 cycles of ``clk`` with ``rst_n`` low, and ``clk`` must
run during reset.

Edges below are rising edges of ``clk``, counted from the first one after
``rst_n`` changes.

* After ``rst_n`` falls, a beat can still move on either stream at edges 1 to
  3. Such beats are lost, whatever their handshake.
* From edge 3 after the fall until reset ends, ``in_ready`` and ``out_valid``
  are low.
* ``in_ready`` is high from edge 4 after ``rst_n`` rises, so the first beat can
  move at edge 5. A beat offered in the first cycle after ``rst_n`` rises is
  held by its source, as the handshake requires, until then.
* After reset the parameter registers hold their reset values, no stripe is
  open and no output is pending. The output then carries exactly the stripes
  that are input after reset.

There is one clock and one reset, so no reset of one domain alone exists.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - parameter beat inside a stripe
     - written to the pending set, used from the next stripe on
   * - two parameter beats to one address
     - the later one wins
   * - parameter beat between stripes
     - used by the next stripe
   * - ``in_stripe_start`` while the previous stripe drains
     - the new stripe fills while the old one is output, and the old stripe's
       lines and statistics beats all leave before any beat of the new one
   * - ``in_stripe_end`` while the previous stripe drains
     - closes the new stripe, and it is output after the old one
   * - a third stripe while two are in the store
     - its first beat waits (``in_ready`` low) until the gather has taken the
       first line of the second stripe, which follows the oldest stripe's last
       line
   * - ``out_ready`` held low
     - the output FIFO fills, then the store, then ``in_ready`` falls. No beat
       is lost or repeated, and the stream resumes when ``out_ready`` rises
   * - gaps in ``in_valid``
     - no effect on any output value
   * - ``in_line_end`` not on beat 127
     - ignored, line-flag error reported
   * - ``in_line_end`` missing on beat 127
     - the line ends anyway, line-flag error reported
   * - ``in_stripe_end`` not on beat 127
     - ignored, line-flag error reported
   * - ``in_stripe_end`` missing
     - the stripe goes on. It ends at a later ``in_stripe_end`` on a beat 127,
       or after 4096 lines with the forced-end error
   * - ``in_stripe_start`` while a stripe is open
     - ignored (the beat is a pixel beat of the open stripe), misplaced-start
       error reported
   * - pixel beat with no stripe open
     - taken and dropped, misplaced-start error reported
   * - ``in_type`` 2 or 3
     - taken and dropped, reserved-type error reported
   * - flags on a parameter beat
     - ignored
   * - H odd, or H from 1 to 3
     - filtered by the same rules as any other height (clamping, the repeated
       last line and ceil(H/2) chroma lines), with no error. A stripe of one
       line gives one output line and its two statistics beats
   * - H over 4096
     - cut after 4096 lines (forced-end error). The lines after the cut are
       dropped as beats with no stripe open until the next
       ``in_stripe_start``
   * - reset in mid-traffic
     - as under Reset: everything in flight is lost

Errors are reported in the second statistics beat of the stripe during whose
input they were seen, or of the next stripe when seen between stripes.
