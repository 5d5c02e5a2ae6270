ALF estimator interface
=======================

The block has a sample stream on its west edge, the same stream with class
and transpose on its east edge, and a four-phase register port on its north
edge. The sample ports run on ``core_clk`` and the register port on
``cfg_clk``. Every port is registered next to its pin.

Ports
-----

================== ===== ====== ========== ================================================
Port               Dir   Width  Clock      Function
================== ===== ====== ========== ================================================
``core_clk``       in    1                 core clock, 1.0 GHz
``core_rst_n``     in    1                 core reset, active low, asynchronous
``cfg_clk``        in    1                 register clock, 250 MHz, asynchronous to core
``cfg_rst_n``      in    1                 register reset, active low, asynchronous
``in_valid``       in    1      core_clk   beat offered
``in_data``        in    128    core_clk   beat data
``in_last``        in    1      core_clk   beat 11 of a block
``in_pic_start``   in    1      core_clk   with beat 0: first block of a picture
``in_pic_end``     in    1      core_clk   with beat 11: last block of a picture
``in_ready``       out   1      core_clk   beat accepted when ``in_valid`` and ``in_ready`` are 1
``out_valid``      out   1      core_clk   beat present
``out_data``       out   128    core_clk   beat data
``out_last``       out   1      core_clk   beat 11 of a block
``out_pic_start``  out   1      core_clk   forwarded ``in_pic_start``
``out_pic_end``    out   1      core_clk   forwarded ``in_pic_end``
``out_class``      out   5      core_clk   class 0 to 24 on the ``out_last`` beat, else 0
``out_transpose``  out   2      core_clk   transpose index on the ``out_last`` beat, else 0
``reg_req``        in    1      cfg_clk    access request
``reg_write``      in    1      cfg_clk    1 for a write
``reg_addr``       in    16     cfg_clk    word address
``reg_wdata``      in    32     cfg_clk    write data
``reg_ack``        out   1      cfg_clk    access done
``reg_rdata``      out   32     cfg_clk    read data, valid while ``reg_ack`` is 1
``scan_en``        in    1                 scan shift enable
``test_mode``      in    1                 test mode, bypasses the reset synchronizers
``scan_in``        in    16                scan chain inputs
``scan_out``       out   16                scan chain outputs
================== ===== ====== ========== ================================================

The clock rates above are those of operation. In scan shift, with
``scan_en`` and ``test_mode`` at 1, the tester drives ``core_clk`` and
``cfg_clk`` at 100 MHz with the same edges.

The west stream
---------------

A beat is accepted at a rising edge of ``core_clk`` where ``in_valid`` and
``in_ready`` are both 1. ``in_ready`` does not depend on ``in_valid`` in the
same cycle. The source may hold ``in_valid`` at 0 for any number of cycles
between any two beats. The block format and framing rules are in the
specification.

``in_ready`` is 0 in these cases:

* while the fill buffer holds a complete block that the difference generator
  has not yet taken, which at a steady full-rate input is 68 of every 80
  cycles
* for one cycle after a beat that can be the last of a gathered block,
  because ``in_ready`` is decided a cycle ahead
* after the first block of a picture until its settings snapshot and clip set
  are taken
* after the last beat of a gathered picture whose ``HOLD_EN`` is set, until
  its filter set is published and ``RELEASE`` is written after that, or a
  configuration reset ends the hold
* while the statistics of the previous picture are still held by the solver
  and a new picture's first update waits for that bank
* from the first ``core_clk`` edge after the core reset is seen by its
  synchronizer, until two cycles after the synchronized reset is released

The east stream
---------------

A beat accepted at edge k is sampled by the filter stage at edge k + 8. It
passes exactly 8 registers, the input register at the pin and the output
register at the pin included. The east port has no ready signal and the
filter stage must take every beat. A block whose last beat is accepted within
12 cycles before a core reset is asserted may carry class 0 and transpose 0
instead of its own, because the reset can stop its classification.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable. The block raises ``reg_ack``, with ``reg_rdata`` valid
for a read, and holds both until the host drops ``reg_req``. The block then
drops ``reg_ack``, and the host may raise ``reg_req`` again once ``reg_ack``
is 0. ``reg_rdata`` is 0 when ``reg_ack`` is 0 and after a write.

An access to a configuration register completes within 4 ``cfg_clk`` cycles.
A read of a result register crosses into the core domain and completes within
8 ``cfg_clk`` cycles. Both times count from the rise of ``reg_req`` to the
rise of ``reg_ack``. The result read time and the status delays below hold
for ``core_clk`` at 1.0 GHz and ``cfg_clk`` at 250 MHz and are derived in the
specification. Writes to read-only or unused addresses are ignored and reads
of unused addresses return 0, and both complete.

Registers
---------

Addresses are word addresses on ``reg_addr``.

========= ============ ====== ============ =========================================================
Address   Name         Access Reset        Fields
========= ============ ====== ============ =========================================================
0x0000    ``ID``       RO     0x0A1F0001   block identifier
0x0001    ``CTRL``     RW     0x00000003   bit 0 ``HOLD_EN``, bit 1 ``TRIAL_EN``
0x0002    ``LAMBDA``   RW     0x00001000   bits 31:0, unsigned, rate weight in squared sample error per filter
0x0003    ``CLIP``     RW     0x00000000   bits 2j+1:2j, clip index of coefficient j (j = 0 to 11)
0x0004    ``STATUS``   RW1C   0x00000000   bit 0 ``CORE_RESET``, bit 1 ``FRAME_ERROR`` (sticky, write 1 to clear), bit 2 ``WAIT_RELEASE`` (read only)
0x0005    ``RELEASE``  WO                  any write ends a picture-end hold that waits for it
0x0010    ``COUNT``    RO     0            bits 30:0 published sets since the core reset, bit 31 ``CORE_RESET``
0x0011    ``INFO``     RO                  bits 4:0 group count, bits 13:8 exponent, bit 16 gathered with a trial, bit 17 trial kept
0x0012    ``PCLIP``    RO                  clip set that the published picture used, as ``CLIP``
0x0013    ``RATIO``    RO                  distortion ratio of the published picture
0x0100    ``FILTER``   RO                  75 words, 0x0100 + 3c + m: coefficients 4m to 4m+3 of class c, coefficient 4m+b in bits 8b+7:8b, signed
========= ============ ====== ============ =========================================================

Unused bits read as 0 and are ignored on write. ``RELEASE`` reads as 0.

``ID``, ``CTRL``, ``LAMBDA``, ``CLIP`` and ``STATUS`` live in the
configuration domain. ``COUNT`` to ``FILTER`` are results in the core domain.
``CORE_RESET`` is set by every core reset, including the first after power-up,
and ``FRAME_ERROR`` by every framing error. Each reads 1 within 6 ``cfg_clk``
cycles of the core reset pin's assertion or of the beat with the framing
error. A configuration reset clears both. ``CORE_RESET`` still reads 1 from
the first access after that reset when a core reset is under way or not yet
recorded by the configuration domain, and a framing error during that reset
can be lost. ``WAIT_RELEASE`` is 1 from the publication of a picture with
``HOLD_EN`` set until ``RELEASE`` or a reset ends the hold. ``INFO``,
``PCLIP``, ``RATIO`` and ``FILTER`` are undefined, unused bits included, until
``COUNT`` is at least 1.

Reading a filter set
~~~~~~~~~~~~~~~~~~~~

Publication swaps the filter set, ``COUNT``, ``INFO``, ``PCLIP`` and ``RATIO``
together in one core cycle. The host clears ``CORE_RESET``, reads ``COUNT``,
the set and ``COUNT`` again, and rereads the set if the two reads differ. A
core reset between the two reads sets bit 31 in the second, so the two reads
also differ then. With the picture-end hold the host writes ``RELEASE`` once
it holds the set, and the next picture can then start.

Where requests meet
-------------------

=========================================================== ===========================================================
Case                                                        Outcome
=========================================================== ===========================================================
Setting written while a picture is gathered                 used from the next picture start on, or as the row below allows
Setting write and a picture start in the same period        a write acknowledged before the picture's first beat is accepted is used by that picture. A write whose ``reg_req`` rises after the first beat of the next block accepted after the picture's first block, of whatever picture, is not used by it. Between the two the order is free, also after the picture's last beat, and each register is taken whole, old or new
Two settings written around a picture start                 each is taken old or new on its own, as above
Setting written during a solve                              no effect on that solve, which uses its picture's snapshot
Read of the set during a publication                        the whole read returns the old set or the new one, and ``COUNT`` tells which
``RELEASE`` written before the publication                  ignored, and the hold waits for a later write
Result read while the core is in reset                      completes with data 0
Core reset during a result read                             the read completes with data 0 or with the value before the reset
Configuration reset during an access                        the access is abandoned and the core is not held up. ``reg_ack`` can still rise at the three ``cfg_clk`` edges after ``cfg_rst_n`` asserts, and falls with the reset. A host that drops ``reg_req`` raises its next request no earlier than the fourth ``cfg_clk`` edge after ``cfg_rst_n`` asserts
Request raised while the configuration domain is in reset   served once the reset ends
Configuration reset over a picture start                    the picture takes the reset defaults
Configuration reset during a hold                           a reset at or after the publication ends the hold as if ``RELEASE`` were written. A reset whose ``cfg_rst_n`` rises before the publication leaves the hold waiting for ``RELEASE``, except that one rising less than 4 ``cfg_clk`` cycles before it can do either
Core reset during a picture                                 the picture is dropped, no set is published for it, and ``COUNT`` returns to 0
Core reset alone with non-default settings                  the next picture takes a fresh snapshot of the settings
=========================================================== ===========================================================

Reset behaviour at the ports
----------------------------

Each reset pin is synchronized in its own domain for assertion and release.
``in_ready`` and ``reg_ack`` are registers that fall at the first edge after
the synchronizer output asserts, and the logic behind them is reset from the
following edge. A beat accepted at the edge where ``in_ready`` falls is taken
normally and leaves on the east port 8 cycles later. On release, the logic
leaves reset first and the handshake output can rise one cycle later. A reset
must be held for at least 10 cycles of its clock with the clock running. The
two resets may be released in either order at power-up: the core also
synchronizes the ``cfg_rst_n`` pin itself and reads the configuration
domain's handshake levels as idle while it is asserted.
