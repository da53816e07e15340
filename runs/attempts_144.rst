Engine attempts a slot at the 144 MHz grade
===========================================

The 144 MHz grade runs the same RTL on a faster core clock, so a slot of
26.67 ms holds 3,840,000 cycles instead of 3,200,000. The integration notes
are to say that the chip raises ATTEMPT_LIMIT from its reset value 44 to 53
for this grade. We checked with the engine model how many attempts a slot
then takes and whether they fit the slot, at 144 MHz and at 120 MHz.

Method
------

The engine model runs a slot's schedule, stream 0 to 7, from the unit
models' latencies. For a saturated slot we gave it units that list 8
candidates on every search, so every stream runs to its limit. Their cycle
counts are the unit models' own at 12 search lanes:

* search with 8 entries, 1,097 cycles
* demodulation, 442 cycles
* decode, 3,553 cycles
* cancellation, 189 or 191 cycles by offset

No sample or LLR data is computed, because the decoder's and the
demodulator's latencies do not depend on it. We ran two bounds:

* Every CRC fails. The next decode starts from the other LLR buffer, and
  a new search with an exposed demodulation comes every eight attempts.
* Every CRC passes. Each attempt adds the message cycle, a cancellation of
  191 cycles, a new search and an exposed demodulation.

A stream that reaches its limit ends without the last cancellation and
search. The workload rows are the bench's ``workload`` scenario through the
unit models at each limit, taking the busier of its two slots. The ceiling
rows are not the model. They charge every attempt the specification's mean
attempt ceiling, 7,200 + 28,800 / 12 = 9,600 cycles (ASMRX specification,
section Processing). A slot fits when its busy cycles plus 14 cycles from
the strobe to the configuration snapshot are at most the slot's cycles.

Two checks tie the saturated units to the rest of the model. On a noise
stream with THRESHOLD 1 and a limit of 10, the failing units and the full
unit models both give 10 attempts and 38,623 busy cycles. The passing units
give exactly the cycles that the steps of the engine schedule add up to
(ASMRX specification, section Engine schedule) for limits 1, 44 and 53. Both are in
``tests/model/test_attempts_per_slot.py``, which also holds the slot budgets
and the figures below. It failed once with the slot length written as
26.67 ms (3,200,400 cycles at 120 MHz instead of 3,200,000) and passes with
80/3 ms.

Run
---

We ran ``python3 scripts/attempts_per_slot.py`` (4.7 s)::

   search lanes 12, slot 26.67 ms, 14 cycles from strobe to the first busy cycle

   case                           limit  MHz attempts per stream       busy       slot   load  fits
   saturated, every CRC fails        44  120      352       44.0    1324984    3200000  41.4%   yes
   saturated, every CRC fails        44  144      352       44.0    1324984    3840000  34.5%   yes
   saturated, every CRC fails        53  144      424       53.0    1593200    3840000  41.5%   yes
   saturated, every CRC fails        53  120      424       53.0    1593200    3200000  49.8%   yes
   saturated, every CRC passes       44  120      352       44.0    1859848    3200000  58.1%   yes
   saturated, every CRC passes       44  144      352       44.0    1859848    3840000  48.4%   yes
   saturated, every CRC passes       53  144      424       53.0    2240584    3840000  58.3%   yes
   saturated, every CRC passes       53  120      424       53.0    2240584    3200000  70.0%   yes
   workload, busier slot             44  120       13        1.6      76001    3200000   2.4%   yes
   workload, busier slot             44  144       13        1.6      76001    3840000   2.0%   yes
   workload, busier slot             53  144       13        1.6      76001    3840000   2.0%   yes
   workload, busier slot             53  120       13        1.6      76001    3200000   2.4%   yes
   ceiling 9600 cycles an attempt    44  120      352       44.0    3379200    3200000 105.6%    NO
   ceiling 9600 cycles an attempt    44  144      352       44.0    3379200    3840000  88.0%   yes
   ceiling 9600 cycles an attempt    53  144      424       53.0    4070400    3840000 106.0%    NO
   ceiling 9600 cycles an attempt    53  120      424       53.0    4070400    3200000 127.2%    NO

   case                               largest at 120     largest at 144
   saturated, every CRC fails                    106                128
   saturated, every CRC passes                    75                 90
   ceiling 9600 cycles an attempt                 41                 49

Results
-------

In the model a saturated attempt costs 3,758 cycles when every CRC fails
and 5,284 when every CRC passes. With the limit at 53, a saturated slot
takes 424 attempts and at most 2,240,584 busy cycles, 58.3% of a 144 MHz
slot, so ATTEMPT_LIMIT 53 fits the 144 MHz grade in the model with a wide
margin.

The faster clock is not what allows 53. The same slot fits at 120 MHz
(70.0%), and the largest limit that fits with every CRC passing is 75 at
120 MHz and 90 at 144 MHz. With the limit left at 44 the slot takes 352
attempts at either clock, and the faster clock only adds idle cycles.

The workload takes 13 attempts a slot and never reaches either limit, so
raising the limit changes nothing on it. Its 26 attempts take 151,987 busy
cycles in the model, about 5,846 cycles each, where the bench measured
5,851 on the RTL. This is above the passing bound because every workload
stream ends with a search that finds nothing, which a stream stopped by its
limit does not run.

The ceiling rows give the opposite answer. At 9,600 cycles an attempt, 53 a
stream needs 4,070,400 cycles and does not fit at 144 MHz, and the largest
limit is 49. Sizing with 9,000 cycles, the ceiling at 16 lanes, gives 426
attempts a slot at 144 MHz, which gives 53 a stream. At the frozen 12
lanes the same arithmetic gives 50, and 49 once the 14 cycles before the
first busy cycle are counted. The reset value 44 does not fit the ceiling
at 120 MHz either. The ceiling is a bound on the mean attempt with margin,
not the cost of an attempt in a saturated slot.

For the integration notes, 53 is supported by the engine model's worst
case, not by the specification's ceiling. The note should say so, and
should not present 53 as a consequence of the faster clock, because in the
model it fits at 120 MHz as well.

Not covered
-----------

* The model keeps ``req_ready`` high. The sample writers take the slot
  ports ahead of the engine, 1,024 words a slot (128 for each stream), so
  the real slot can take a few more busy cycles. We did not simulate this,
  and it is small against the margins above.
* The model keeps ``m_axis_tready`` high, so ``message_out`` is never full.
  A chip that holds the output back stretches every message cycle.
* Nothing ran on the RTL or the netlist. No bench case has a saturated
  slot or a limit of 53, so the engine bench has not compared such a slot
  with the model.
* The every-pass bound is a schedule bound. A stream slot holds only a few
  bursts, so 53 passes a stream would come only from residuals that decode
  again. We did not look for a worse pattern than those two bounds.
* Timing closure of the 144 MHz grade is outside this note.
