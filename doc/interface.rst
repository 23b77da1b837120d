Pingtung-DDC interface
======================

Pingtung-DDC (level and top module ``pingtung_ddc``) is the trigger path of
the acquisition ASIC. It takes four real 12-bit ADC samples per ``clk`` cycle,
tunes a band to baseband, decimates it and sends the filtered samples to the
capture engine on a valid/ready stream. It raises ``trig_out`` when the band's
smoothed power stays above a threshold for a minimum number of samples. You
configure it, load the zoom coefficients and read the pretrigger record over
APB on ``pclk``.

This document gives everything that is seen at the ports and registers, for
the design as built with ``MACS_PER_RAIL`` (M) = 5. The arithmetic of the data
path is given in the specification (Pingtung-DDC specification, section Data
path), and a sample that leaves on the stream is exactly the value given
there.

Ports
-----

Every input is sampled by a register beside its pin and every output is driven
by one, except ``out_ready`` (see Filtered stream).

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - ``clk``
     - Core clock, 1.125 GHz (1.25 GHz in derivative C)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low, held for at least four ``clk`` edges
   * - ``adc_valid``
     - in
     - ``clk``
     - The word on ``adc_data`` holds four new samples
   * - ``adc_data[47:0]``
     - in
     - ``clk``
     - Lane k in bits 12k+11 to 12k, two's complement; lane 0 is the
       earliest sample
   * - ``out_valid``
     - out
     - ``clk``
     - A filtered sample is on ``out_i`` and ``out_q``
   * - ``out_ready``
     - in
     - ``clk``
     - The capture engine takes the sample in this cycle
   * - ``out_i[15:0]``, ``out_q[15:0]``
     - out
     - ``clk``
     - Filtered sample, two's complement
   * - ``trig_out``
     - out
     - ``clk``
     - Trigger pulse, one cycle high
   * - ``pclk``
     - in
     - ``pclk``
     - APB clock, asynchronous to ``clk`` (see Clocks and resets)
   * - ``presetn``
     - in
     - async
     - APB reset, active low, held for at least four ``pclk`` edges
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     - ``pclk``
     - APB request
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - ``pclk``
     - APB response
   * - ``scan_en``
     - in
     - either
     - Scan shift enable; 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - see Scan
     - Scan chains 0 to 7; ``scan_out`` reads 0 in the RTL, before the
       chains are stitched

ADC input
---------

A word is taken in every ``clk`` cycle in which ``adc_valid`` is 1 while the
data path is enabled and out of reset. Words that arrive while ``CTRL.ENABLE``
is 0, or while the core reset is in effect, are ignored. A gap in
``adc_valid`` changes only the timing of the output, never its values.

Filtered stream
---------------

A sample moves on a rising ``clk`` edge at which ``out_valid`` and
``out_ready`` are both 1. ``out_valid`` stays 1 and ``out_i``, ``out_q`` hold
their value until the sample is taken.

The stream holds up to two samples: the one on the port and one behind it.
``out_ready`` acts in the cycle in which it is sampled, so a sample is never
lost or repeated when ``out_ready`` changes. A new sample from the zoom filter
is accepted when, in the cycle of its arrival, fewer than two samples are held
or the sample on the port is taken. Otherwise it is dropped, ``OVERFLOW`` counts
it and ``STATUS.STALL`` is set. ``STATUS.STALL`` is also set by any cycle in
which ``out_valid`` is 1 and ``out_ready`` is 0. Both count only while the
data path runs.

With ``out_ready`` held at 1, a sample appears on the port one cycle after it
leaves the zoom filter's output register, and one sample leaves every D input
words. A throughput of four ADC samples per ``clk`` cycle is sustained at
every D.

A sample that has reached the stream stays valid until it is taken, also when
the data path is disabled and when ``presetn`` clears ``CTRL.ENABLE``. Only
``rst_n`` removes it, and ``out_valid`` is 0 while ``rst_n`` is in effect.
Samples still inside the filters when the data path stops never reach the
stream. The data path stops at a ``clk`` edge, the last at which it runs. A
sample that the zoom filter's output register took at that edge or at one of
the five edges before it, that is, within five ``clk`` cycles of the stop,
reaches the stream, and whether it also reaches the trigger, ``trig_out``,
``STATUS`` and the record is free. Earlier samples reach all of them.
``STATE.DRAINED`` reads 1 once the ``clk`` side has stopped and the
stream holds no sample. Before you set ``CTRL.ENABLE`` for a new capture,
wait until ``STATE.RUNNING`` is 0 and ``STATE.DRAINED`` is 1. A sample of the
old run that is still held when you enable again leaves ahead of the new
run's samples, and a stall or drop that it causes counts in the new run's
``STATUS.STALL`` and ``OVERFLOW``. ``STATE.RUNNING`` and ``STATE.DRAINED``
never read 1 together.

Trigger
-------

``trig_out`` is a one-cycle pulse. It rises exactly 7 ``clk`` cycles after the
zoom filter's output register holds the sample that completed the
qualification, which is 6 cycles after that sample first appears on the stream
while ``out_ready`` is 1. The delay does not depend on ``out_ready``, so the
trigger keeps its place relative to the stream only while ``out_ready`` stays
1. ``STATUS.STALL`` tells you whether that held since the last enable.

The qualification works on the smoothed power S of each output sample
(Pingtung-DDC specification, section Envelope):

1. After an enable the trigger is armed, with a run count of 0.
2. While armed, each sample with S greater than ``ARM_LEVEL`` adds one to the
   run count, and any other sample clears it. When the run count reaches
   ``MIN_DURATION`` (0 counts as 1), the trigger fires on that sample, and the
   trigger leaves the armed state with the run count cleared.
3. After firing, the first sample with S less than ``REARM_LEVEL`` arms the
   trigger again. That sample does not count toward the next run.

Every firing gives a pulse on ``trig_out``. Only the first firing after an
enable freezes the record. Later firings, and the rearming before them, leave
a frozen record as it is, so you can read it while the data path runs. To
capture the next event into the record, clear and set ``CTRL.ENABLE``.

Single-shot trigger
~~~~~~~~~~~~~~~~~~~

In variant b from release 1.4 and in derivative C, ``CTRL.SINGLE`` makes the
trigger single-shot.
With ``SINGLE`` at 1, ``trig_out`` pulses only for the first firing after an
enable, the one that freezes the record, 7 cycles after the zoom output as
without ``SINGLE``. Later firings in that run still happen and rearm the
trigger, but give no pulse. ``STATUS``, ``TRIG_INDEX``, ``RECORD_COUNT`` and
the record do not depend on ``SINGLE``.
With ``SINGLE`` at 0 the block behaves exactly as release 1.3.

``SINGLE`` takes effect at the enable. A ``CTRL`` write loads ``SINGLE`` only
if ``CTRL.ENABLE`` was 0 before the write, so you set it together with
``ENABLE`` or while the data path is stopped. A ``CTRL`` write while
``ENABLE`` is 1, the write that stops the data path included, leaves
``SINGLE`` as it is, and ``CTRL`` always reads the value in effect. The
``clk`` side copies ``SINGLE`` with the configuration (see Configuration and
enable).

A reset of ``rst_n`` alone while ``ENABLE`` is 1 restarts the run, so in
single-shot mode it gives one more pulse, at the first firing after the
restart, without a new enable. In variant a, and in variant b before
release 1.4, ``CTRL[1]`` is reserved: it reads 0 and a write to it has no
effect. You can tell whether a block has ``SINGLE`` only by writing it while
``ENABLE`` is 0 and reading it back.

Pretrigger record
-----------------

While the data path is enabled, every zoom output sample writes one entry
{I, Q, P} into a ring of 512 entries, starting at entry 0 after each enable.
P is the sample's exact power I*I + Q*Q. When the trigger first fires, the
entry of the sample that completed the qualification becomes the trigger
entry (``TRIG_INDEX``). Each entry is written in the cycle in which the
trigger decision for its sample is made, so no later sample is in the ring
at that time, at every D and with any gaps in ``adc_valid``. The record then
takes ``POST_COUNT`` more entries and freezes. A frozen record holds the
511 - ``POST_COUNT`` entries before the trigger entry, if that many were
written, the trigger entry and the ``POST_COUNT`` entries after it. It stays
frozen until the next enable. ``RECORD_COUNT`` gives the number of entries
written since the enable, up to 512, so entries that were never written in
this run can be told apart.

Registers
---------

Addresses are byte addresses and ``paddr[1:0]`` is ignored. Every access has
at least one wait state. A read of an unmapped address returns 0 with
``pslverr``; a write to an unmapped or read-only address changes nothing and
ends with ``pslverr``. Reserved bits read 0.

Registers marked "clk side" are read from the ``clk`` domain through a
handshake, as are the writes to ``COEF_WRITE`` and ``COEF_READ``, and the
access waits until the ``clk`` side answers. Such an access takes at most six
``pclk`` cycles in its access phase at any ``pclk`` frequency in its range, or
seven if ``rst_n`` is asserted while it waits.

.. list-table::
   :header-rows: 1
   :widths: 9 16 9 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50544405
     - [31:8] 0x505444, [7:0] M, the number of ``COEF_TAP`` registers
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: the data path runs; [1] ``SINGLE``: single-shot
       trigger (variant b from release 1.4 and derivative C, see Trigger)
   * - 0x008
     - ``STATE``
     - RO
     - 0x4
     - [0] ``RUNNING``: the ``clk`` side sees the data path enabled;
       [1] ``CORE_RESET``: the ``clk`` side is in reset, or left it less
       than 32 ``clk`` cycles ago; [2] ``DRAINED``: the ``clk`` side has
       stopped and the stream holds no sample
   * - 0x010
     - ``FTW``
     - RW
     - 0
     - [31:0] NCO frequency word per sample
   * - 0x014
     - ``PHASE_OFFSET``
     - RW
     - 0
     - [31:0] NCO phase of lane 0 at the first word
   * - 0x018
     - ``DECIM``
     - RW
     - 2
     - [8:0] zoom decimation D, 2 to 256
   * - 0x01C
     - ``ZOOM_SHIFT``
     - RW
     - 0
     - [5:0] right shift of the zoom sum
   * - 0x020
     - ``SMOOTH_K``
     - RW
     - 0
     - [3:0] smoother fraction bits k
   * - 0x024
     - ``ARM_LEVEL``
     - RW
     - 0
     - [31:0] arm threshold on S
   * - 0x028
     - ``REARM_LEVEL``
     - RW
     - 0
     - [31:0] rearm threshold on S
   * - 0x02C
     - ``MIN_DURATION``
     - RW
     - 1
     - [15:0] samples above ``ARM_LEVEL`` needed to fire
   * - 0x030
     - ``POST_COUNT``
     - RW
     - 0
     - [8:0] record entries taken after the trigger entry
   * - 0x040
     - ``COEF_INDEX``
     - RW
     - 0
     - [7:0] coefficient word p
   * - 0x044
     - ``COEF_WRITE``
     - WO
     - 
     - Any write stores ``COEF_TAP`` into word ``COEF_INDEX``; reads 0
       without ``pslverr``
   * - 0x048
     - ``COEF_READ``
     - WO
     - 
     - Any write loads word ``COEF_INDEX`` into ``COEF_TAP``; reads 0
       without ``pslverr``
   * - 0x050 + 4a
     - ``COEF_TAP[a]``
     - RW
     - none
     - [19:0] tap of age a in the staged word, a from 0 to 4; 0x064 to
       0x07C are unmapped
   * - 0x080
     - ``RECORD_INDEX``
     - RW
     - 0
     - [8:0] record entry
   * - 0x084
     - ``RECORD_IQ``
     - RO
     - clk side
     - [31:16] I, [15:0] Q of entry ``RECORD_INDEX``; the read also loads
       ``RECORD_P``
   * - 0x088
     - ``RECORD_P``
     - RO
     - none
     - [31:0] P of the entry last read through ``RECORD_IQ``
   * - 0x0C0
     - ``STATUS``
     - RO
     - clk side
     - [0] ``TRIGGERED``: fired since the enable; [1] ``FROZEN``;
       [2] ``STALL``: stall or drop since the enable; [3] ``ARMED``
   * - 0x0C4
     - ``RECORD_COUNT``
     - RO
     - clk side
     - [9:0] entries written since the enable, up to 512
   * - 0x0C8
     - ``TRIG_INDEX``
     - RO
     - clk side
     - [8:0] record entry of the first firing since the enable; 0 until
       then
   * - 0x0CC
     - ``OVERFLOW``
     - RO
     - clk side
     - [15:0] samples dropped since the enable, up to 65535

``COEF_TAP`` and ``RECORD_P`` carry data across the clock domains and have no
reset. Their value is undefined until you write or load them. The ``clk``
side values of ``STATUS``, ``RECORD_COUNT``, ``TRIG_INDEX`` and ``OVERFLOW``
clear when the data path is enabled and hold while it is disabled, so you can
read them after you stop it. A reset of ``rst_n`` clears all four, and a
reset of ``presetn`` alone leaves them as they are. ``STATUS.ARMED`` reads 0
after a reset of ``rst_n`` until the first enable. The ``clk`` side values of
``STATUS``, ``RECORD_COUNT`` and ``TRIG_INDEX`` always describe the same
samples, also when a read or a stop falls in the cycle of a trigger decision.

Configuration and enable
------------------------

Write the configuration registers (0x010 to 0x030) while ``CTRL.ENABLE`` is
0, then set ``CTRL.ENABLE``. The ``clk`` side copies the configuration, and
``CTRL.SINGLE`` where the block has it, in every cycle in which it sees the
data path disabled and holds its copy while
it runs, so the registers always show the values in effect. Enabling clears
the NCO phase, all filter history (the first outputs see zero history), the
smoother, the trigger state, the record position and the ``clk`` side
status. A ``CTRL`` write takes effect at the ``pclk`` edge before the one at
which it completes. The data path stops within three ``clk`` cycles of the
``pclk`` edge at which the write of 0 to ``CTRL.ENABLE`` completes. Samples
already in the stream stay there until they are taken (see Filtered stream).

To load coefficients, write ``COEF_INDEX``, write ``COEF_TAP[0]`` to
``COEF_TAP[4]`` and then ``COEF_WRITE``. The word is 100 bits wide, with
``COEF_TAP[a]`` in bits 20a+19 to 20a. To read one back, write
``COEF_INDEX`` and ``COEF_READ`` and then read ``COEF_TAP``. Word p holds tap
h[a*D + D - 1 - p] of the zoom filter in ``COEF_TAP[a]`` (see the
specification, section Zoom decimator). Only words 0 to D - 1 are used.
The word is held in one macro in variant a and in two in variant b
(Pingtung-DDC specification, section Memories). Both halves are written and
read in the same cycle, so the registers, the access sequence, its timing and
the outcomes below are the same in both variants.

To read the record, stop the data path or wait until ``STATUS.FROZEN`` is 1.
For each entry, write ``RECORD_INDEX``, read ``RECORD_IQ`` and then
``RECORD_P``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write to a configuration register (0x010 to 0x030) while
       ``CTRL.ENABLE`` is 1
     - ``pslverr``; the register is unchanged. ``CTRL`` can always be
       written.
   * - ``CTRL`` write while ``CTRL.ENABLE`` is 1 (variant b from
       release 1.4 and derivative C), for example 3 over 1, or 0 to stop
     - ``ENABLE`` takes the written bit 0. ``SINGLE`` is unchanged, and
       ``CTRL`` reads the value in effect (1 after a write of 3 over 1).
   * - ``CTRL`` write that sets ``ENABLE`` and ``SINGLE`` together
     - The run starts single-shot. The ``clk`` side copies ``SINGLE`` at
       least once more after the write before the data path starts.
   * - ``CTRL`` write in the first ``pclk`` cycles after a reset of
       ``rst_n`` alone, with ``CTRL.ENABLE`` at 1
     - ``SINGLE`` is unchanged, because ``ENABLE`` is 1, so the restarted
       run uses the value that was in effect before the reset.
   * - ``DECIM`` written with a value below 2 or above 256 (the whole
       32-bit write data is compared)
     - ``pslverr``; the register is unchanged
   * - ``COEF_WRITE`` or ``COEF_READ`` while ``CTRL.ENABLE`` is 1 or
       ``STATE.RUNNING`` is 1
     - ``pslverr``; the memory and ``COEF_TAP`` are unchanged
   * - ``RECORD_IQ`` read while the record is being written (enabled and
       not frozen)
     - ``pslverr``, read data 0; ``RECORD_P`` is unchanged
   * - Any clk side access while the core reset is in effect
       (``STATE.CORE_RESET`` is 1)
     - ``pslverr``, read data 0
   * - ``rst_n`` asserted while a clk side access waits
     - The access ends with ``pslverr`` and read data 0, unless the
       ``clk`` side answered before the reset reached it, in which case the
       access returns that answer. It never returns wrong data. A
       ``COEF_WRITE`` may or may not have reached the memory, so the word
       then holds either its old or its new value. This also holds for the
       shortest reset of four ``clk`` edges, which can fall between two
       ``pclk`` edges, because the ``clk`` side answers a request that was
       pending across its reset with ``pslverr``.
   * - ``presetn`` asserted while a clk side access waits
     - The access is abandoned and the ``clk`` side returns to idle. A
       ``COEF_WRITE`` may or may not have reached the memory.
   * - Two APB accesses
     - APB allows one access at a time, so there is no ordering to define.

The coefficient memory is read by the data path in every cycle while it runs
and the record memory is written at every output, which is why APB access to
them is refused at those times.

Clocks and resets
-----------------

``pclk`` can run at any frequency from 10 MHz to 100 MHz, with no phase or
frequency relation to ``clk``. The enable, the handshake bits and the state
flags cross as levels, and each request is held until the other side has
answered, so the crossings set no ratio between the clocks. Only the
``STATE.CORE_RESET`` flag depends on the frequency. After the shortest
``rst_n`` pulse it stays 1 for at least 35 ``clk`` cycles (31 ns), so below
about 32 MHz a read of ``STATE`` can miss that reset. An access that was
waiting for the ``clk`` side still ends with ``pslverr``.

Each reset is asynchronous at its pin, passes through a two-flop synchronizer,
and then resets the registers of its own domain synchronously. The counts
below are rising edges of the domain's own clock.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Effect
   * - ``rst_n`` falls
     - ``out_valid`` and ``trig_out`` can still change at the next two edges
       of ``clk``, ``out_valid`` under the valid/ready rule, and are 0 from
       the third. ``adc_valid`` is ignored from the third edge. While
       ``rst_n`` is in effect, ``STATE.RUNNING`` reads 0 and
       ``STATE.DRAINED`` reads 1, from the third ``pclk`` edge after the
       fall.
   * - ``rst_n`` rises
     - The ``clk`` side leaves reset at the second or third edge. The first
       ``adc_valid`` word that counts is the one sampled at the third edge
       after the rise, if the data path is enabled.
   * - ``presetn`` falls
     - ``pready`` can still rise at the next two edges of ``pclk`` and is 0
       from the third. ``CTRL.ENABLE`` clears, so the ``clk`` side stops the
       data path a few ``clk`` cycles later. Samples in the stream stay
       valid until they are taken.
   * - ``presetn`` rises
     - Accesses are decoded from ``psel`` and ``penable`` as sampled from the
       third ``pclk`` edge after the rise. An access whose setup phase is
       sampled at the third edge or later completes normally.

A reset of ``rst_n`` alone keeps the APB registers. The ``clk`` side then
copies the configuration again, and if ``CTRL.ENABLE`` is still 1 the data
path restarts with cleared history on the configured values. With
``CTRL.SINGLE`` at 1 the restarted run gives one more ``trig_out`` pulse, at
its first firing. A reset of ``presetn`` alone clears the APB registers to
their reset values, ``CTRL.SINGLE`` included, and so disables the data
path. The coefficient and record memories keep their
contents through either reset.

Scan
----

Scan is full scan with the kit's clock gates. In shift mode (``scan_en`` = 1)
the scan flops form eight chains from ``scan_in[n]`` to ``scan_out[n]``:
chains 0 to 6 are clocked by ``clk`` and chain 7 by ``pclk``. ASAP7's scan
flop has only an inverted output, so a chain can invert; the length and the
polarity of each chain are given in the integration notes. ``scan_en`` must
be 0 in functional mode.

Derivative C
------------

Derivative C (variant c, release 1.5) runs ``clk`` at 1.25 GHz (800 ps) and
so takes 5.0 GS/s, four samples per cycle as in the other variants. Its
ports, pin order, registers and behavior are those of variant b's
release 1.4, ``CTRL.SINGLE`` included (see Single-shot trigger), and
``pclk`` keeps its range of 10 MHz to 100 MHz. Every delay that this
document gives in ``clk`` cycles is the same number of cycles in C, so the
times shorten with the period.

Release 1.6 gates each of C's macro clocks by the register that drives the
macro's enable pin, inside the memory wrappers. Nothing that this document
specifies changes with it: the ports, pin order, register map, reset values,
latencies and outcomes are release 1.5's, and in shift mode every macro is
clocked at every edge as before.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Variants a and b (889 ps)
     - Derivative C (800 ps)
   * - ADC sample rate
     - 4.5 GS/s
     - 5.0 GS/s
   * - Stream sample rate at decimation D
     - 1125/D MS/s
     - 1250/D MS/s
   * - ``trig_out`` after the zoom output register, 7 cycles
     - 6.22 ns
     - 5.60 ns
   * - Data path stop after ``CTRL.ENABLE`` is cleared, at most 3 cycles
     - 2.67 ns
     - 2.40 ns
   * - ``STATE.CORE_RESET`` after the shortest ``rst_n`` pulse, at least
       35 cycles
     - 31 ns
     - 28 ns
   * - ``pclk`` below which a read of ``STATE`` can miss that reset
     - about 32 MHz
     - about 36 MHz
