Frames of more than 16 beats
============================

The interface document said that a frame ending with ``frame_error`` counts in
``FRAMES_ERROR`` even when it is also malformed, and that a malformed frame's
slot is free from the fifth cycle after its last beat. Neither holds for a
frame of more than 16 beats. The frame input cuts such a frame when its 17th
beat arrives (``overlong`` in ``frame_input.sv``), takes none of its later
beats, and the boundary tracker drops and counts it as malformed from that
cut. The block never sees the frame's last beat or its ``frame_error``. The
RTL is sound and meets the requirements, so only the document changed: the
Frames section now states the long frame's counter and slot timing once, and
the rules on ``FRAMES_ERROR`` and on a dropped frame's slot apply to the other
frames.

The run
-------

We checked the behaviour with a scratch bench around release 2.3's patched
copy (``make corrected_source``), in the simulator at four, three and two
starts per beat. The bench was not kept in the repository. Source 0 was
opened at base ``0x0010``. Each trial began with a core reset, sent one frame
numbered at the base with its beats back to back, and read the counters 30
cycles later. The copy trials then sent a legal one-beat frame with the same
number, its first beat ``g`` cycles after the reference beat, which is the
17th beat of a long frame and the last beat of the others.

The long frames held six posted TLPs of 11 units (17 beats) and of 13 units
(20 beats). The other malformed frames were one beat with a TLP count of 0,
and one beat with a count of 2 and a single TLP.

.. list-table::
   :header-rows: 1

   * - frame
     - ended with ``frame_error``
     - copy a duplicate for
     - copy accepted from
   * - 17 beats
     - ``FRAMES_MALFORMED`` 1, ``FRAMES_ERROR`` 0
     - ``g`` = 1 to 3 after the 17th beat
     - ``g`` = 4
   * - 17 beats, 3 idle cycles before the 17th
     - not run
     - ``g`` = 1 to 3 after the 17th beat
     - ``g`` = 4
   * - 20 beats
     - ``FRAMES_MALFORMED`` 1, ``FRAMES_ERROR`` 0
     - never (its last beat is at ``g`` = 3)
     - ``g`` = 4, the cycle after the last beat
   * - TLP count 0
     - ``FRAMES_ERROR`` 1, ``FRAMES_MALFORMED`` 0
     - ``g`` = 1 to 4 after the last beat
     - ``g`` = 5
   * - counted TLP missing
     - ``FRAMES_ERROR`` 1, ``FRAMES_MALFORMED`` 0
     - ``g`` = 1 to 4 after the last beat
     - ``g`` = 5

The three runs printed the same 37 lines apart from their starts-per-beat
column, for example at four starts per beat::

   SPB 4 ERROR-END 20 beats     beats 20 accepted 1 error 0 malformed 1
   SPB 4 COPY 17 beats     idle-before-17th 0 g 3 (after last beat 3): accepted 1 duplicate 1 malformed 1 -> DUPLICATE
   SPB 4 COPY 17 beats     idle-before-17th 0 g 4 (after last beat 4): accepted 2 duplicate 0 malformed 1 -> ACCEPTED
   SPB 4 COPY 20 beats     idle-before-17th 0 g 4 (after last beat 1): accepted 2 duplicate 0 malformed 1 -> ACCEPTED
   SPB 4 COPY count 0      idle-before-17th 0 g 4 (after last beat 4): accepted 1 duplicate 1 malformed 1 -> DUPLICATE
   SPB 4 COPY count 0      idle-before-17th 0 g 5 (after last beat 5): accepted 2 duplicate 0 malformed 1 -> ACCEPTED

Not run: frames above 32 TLPs, a TLP past the last beat, the descriptor FIFO
full, and long frames with idle cycles
after the 17th beat. Of the testbench's runs, only ``window`` has a frame of
more than 16 beats, one of 17 beats that does not end with ``frame_error``.
We did not look at whether any run sends a copy within five cycles of it. No
run was added, since the change is to the document alone.
