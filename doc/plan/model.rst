Reference model and test cases
------------------------------

The reference model is plain Python with NumPy. Each unit has a bit-exact
and cycle-exact model beside its RTL, and a top-level model runs them
under the engine schedule, so the testbench can compare every message,
in order, and the attempt count with the RTL. The modules import each
other as ``model.<name>`` with the repository root on the path.

===========================  ==============================================
module                       contents
===========================  ==============================================
``model/code.py``            training sequence, symbol mapping, CRC,
                             interleaver, constituent and turbo encoders,
                             modulation and the pulse and channel model,
                             phase and frequency codes, LLR word map
``model/channel.py``         slot builder and sample, beat and word packing
``model/search.py``          search unit
``model/demod.py``           demodulator and carrier loop
``model/decoder.py``         turbo decoder and CRC check
``model/canceller.py``       re-encoder, remodulator and read-modify-write
``model/engine.py``          engine schedule, busy cycles
``model/asmrx_model.py``     top level: unit interface, configuration,
                             message beats, slots in turn
``model/gen_cases.py``       bench scenarios and their expected results
===========================  ==============================================

Top level
~~~~~~~~~

``asmrx_model.run(slots, configs)`` takes one array of 8 x 512 samples a
slot and the register snapshot that the slot is processed with, and
returns for each slot the messages in output order, the attempts, the busy
cycles and the start and length of every cancellation. The units are
reached through a small interface (search, demodulate, decode, cancel, each
returning its cycle count), which ``TeamUnits`` maps onto the unit models,
and ``model/engine.py`` sets the order of the calls and counts the cycles.

The model numbers the k-th slot of a case ``k + 1``, the strobe count
once the strobe that ends its filling is counted. The testbench puts its
own strobe count into the header before it compares, so this choice does
not reach the RTL comparison.

Channel
~~~~~~~

A burst is given by stream, offset, amplitude in sample LSBs, phase at
sample 0 and frequency a symbol (both in radians) and its 128 message
bits. ``channel.build_slot`` adds the bursts of all eight streams to
Gaussian noise of the given rms on I and on Q each, rounds to nearest
with halves up and saturates to 8 bits. The noise is drawn from
``numpy.random.default_rng(seed)`` for every stream whatever the bursts,
so one seed always gives the same noise.

A scenario can also add short pulses of random QPSK symbols at a given
sample, which stand for an impulsive interferer and carry no training. They
are added to the slot after it is built and saturated to 8 bits again.

A floating-point receiver in ``tests/model/reference_receiver.py``
(data-aided fit in place of the carrier loop, float max-log-MAP decoder)
checks that a burst built by ``model.code`` decodes. It is not bit-exact.
``gen_cases.py --units reference`` runs the scenarios through it in place
of the unit models, which shows whether a scenario is decodable at all.

Case files
~~~~~~~~~~

``python3 model/gen_cases.py --out tests/cases`` writes three files a
scenario, which the testbench reads line by line, and regenerates them
byte for byte. Each starts with a comment line that names the generator,
the models behind the expectations and the lane count. The busy cycles
follow ``SEARCH_LANES``, which the generator reads from the parameter of
the top level (``rtl/asmrx.sv``) unless ``--lanes`` is given, so the
files must be regenerated whenever the parameter changes.

======================  ======================================================
file                    content
======================  ======================================================
``NAME.beats.hex``      AXI4-Stream beats of every stream and slot: slot,
                        then stream, then beat, 2,048 lines a slot
``NAME.messages.hex``   expected message beats in output order, five lines a
                        message
``NAME.figures.hex``    register settings and expected figures, one value a
                        line with its name in a comment: slots, CONTROL,
                        THRESHOLD, ATTEMPT_LIMIT, LOOP, messages, attempts,
                        busy cycles, abandoned, then for each slot its
                        number, messages, attempts, busy cycles and the
                        start and length of its first cancellation (cycles
                        from the slot's first busy cycle)
======================  ======================================================

Slot ``k`` of a case is filled while slot ``k - 1`` is processed, and a
strobe after the last slot starts its processing. The figures assume that
every slot is processed to the end before the next strobe and that
``m_axis_tready`` and ``req_ready`` stay high. Sample writes take the slot
buffers ahead of the engine, so a slot processed while the next one fills
can take a few more busy cycles than the model gives.

Scenarios
~~~~~~~~~

Noise is in LSB rms on I and on Q and amplitudes are in LSBs. Settings
other than the reset values are given as threshold and attempt limit.

==================  =====  =====  ===========  ================================================
scenario            slots  noise  settings     bursts
==================  =====  =====  ===========  ================================================
``workload``        2      2      reset        26 on all eight streams, colliding pairs
                                               about 9 dB apart (amplitudes 21 to 100), offsets
                                               0 to 144, frequencies within 80 codes;
                                               the second slot mirrors the first's offsets
``collision_r3``    1      2      reset        stream 0: 30 LSB at offset 0 with clean
                                               training, 48 LSB (4 dB stronger) at 64
``edge_offset``     1      2      reset        40 LSB at offset 144 on stream 5
``noise_only``      1      12     reset        none
``repeat``          1      1      0x0040, 4    200 LSB at offset 30 on stream 3, clipped, so
                                               its residual decodes again to the same message
``cancel_sweep``    1      2      reset        50 LSB at offset 8 on stream 0, training in
                                               words 2 to 17
``reset``           2      2      reset        two a slot, on streams 1 and 6, then 2 and 7
``deep_list``       1      2      0x1000, 44   stream 0: two 40 LSB bursts at offsets 0 and 40
                                               that collide, so neither decodes
``residual_count``  1      1      0x000C, 44   100 LSB on streams 0 to 3, offsets 10 to 100
``loop_clamp``      1      2      reset        22 LSB on streams 0 to 3, offsets 8 to 116, each
                                               with a 70 LSB pulse of 16 symbols from its
                                               symbol 100
``weak_decode``     1      2      reset        as ``loop_clamp``, with 60 LSB pulses of 12
                                               symbols
==================  =====  =====  ===========  ================================================

Every burst is at least 21 LSB, above the reach of the reset threshold
(about 19 LSB). The later cases each aim at an error that the first seven
cannot carry to a port:

* ``deep_list`` puts 17 offsets above its threshold, from the two trainings
  and their sidelobes. The list fills, takes new entries at every position
  and drops some, and after the eighth failed attempt the engine searches
  again. A wrong entry or a lost second search changes the attempt count.
* ``residual_count`` has its threshold just above what an exact
  cancellation leaves of a 100 LSB burst, so each burst takes exactly one
  attempt. A replica a few LSBs off, or a biased correlation, lists
  offsets of the residual.
* ``loop_clamp`` drives the carrier loop's error into its clamp on both
  sides while the pulse lasts. One of its four bursts decodes, and only
  with the clamped terms exact.
* ``weak_decode`` leaves its bursts at the edge of decoding. None decodes
  with the unit models, and a small error in a decoder metric can make one
  pass.

``repeat`` is not the 100 LSB burst first planned, because the canceller
leaves a residual metric under 10 from a 100 LSB burst, so the residual is
never listed. A clipped burst leaves a residual that still correlates with
it, and at 160 LSB the residual of most seeds no longer decodes.

Expected figures, 12 search lanes, with the unit models:

==================  ========  ========  ===========
scenario            messages  attempts  busy cycles
==================  ========  ========  ===========
``workload``        26        26        151,987
``collision_r3``    2         2         18,299
``edge_offset``     1         1         13,073
``noise_only``      0         0         7,832
``repeat``          1         4         26,079
``cancel_sweep``    1         1         13,118
``reset``           4         4         36,705
``deep_list``       0         17        71,790
``residual_count``  4         4         28,980
``loop_clamp``      1         4         25,049
``weak_decode``     0         4         23,880
==================  ========  ========  ===========

The workload's mean attempt is 5,845 cycles against the limit of 9,600.

The testbench has one run for each of the first seven cases and a few
more for stimulus of its own. The later four follow a case in an existing
run after a core reset, which restarts the status counters: ``deep_list``
in the noise-only run, ``residual_count`` in the repeat run, and
``loop_clamp`` and ``weak_decode`` in the collision run.

Self-tests
~~~~~~~~~~

``tests/model`` holds plain-assert tests that also run under pytest:

* ``test_code.py`` and ``test_channel.py`` for the shared basics
* ``test_reference.py`` for the floating-point receiver
* ``test_agreement.py`` for the unit models against the shared basics
  (search on a clean burst, LLR signs and places from the demodulator,
  decoder on encoder output, canceller residual)
* ``test_engine.py`` for the engine schedule with scripted units
* ``test_scenarios.py`` for the purpose of each scenario (every message
  is a burst that was sent, most workload bursts decode, both bursts of
  ``collision_r3``, one message from ``repeat`` after at least two
  cancellations, more than eight attempts within the limit for
  ``deep_list``, one attempt a burst for ``residual_count`` and
  ``weak_decode``, some but not all ``loop_clamp`` bursts decoded)
* ``test_cases.py``, which regenerates the case files and compares them
  byte for byte

``tests/model/model.mk`` has the targets ``model-test`` (every self-test)
and ``model-cases`` (regenerate the case files).

All of them pass.
