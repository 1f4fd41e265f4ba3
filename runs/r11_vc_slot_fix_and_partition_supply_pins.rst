Run 11: VC slot fix, partition supply pins on M7, and the ECO's setup step
==========================================================================

Both levels were rebuilt at commit ee3de56, which holds three changes made
after run 10. The partition's whole sign-off passed every check but its own
drop share. The top was taken through its ECO, which stopped on one setup
miss, so the top has no sign-off run at this commit.

.. image:: r11_top_layout.png
   :alt: the routed top of run 11 before its ECO, without the supply grid
   :width: 100%

The picture is the routed top before its ECO (``make final-top``), scaled to
1,000 pixels.

Changes
-------

* VC buffer (commit d4e18ed). A new partition bench run,
  ``test=resend_last_slot``, showed that a resent copy of a flit, arriving
  in the cycle its original was judged, took the last free VC slot, so the
  next flit was dropped and acknowledged 67.21 cycles after its first
  arrival (limit 23). A flit behind a stored flit that waits for its CRC
  result is now stored only with the next sequence number. The run passes
  at 9.21 cycles, and so do every other run of both benches. The RTL change
  adds nine registers, and the partition's outline, derived from the
  synthesized area, grows from 149.418 to 149.742 um in width; the top's
  from 1,503.522 to 1,506.114 um.
* Partition supply pins (commit 0fdc81c). Run 10's top dropped 2.29% at
  the partitions' pins because sign-off takes a block's current at the
  middle of each supply pin, and the partition's pins were its 0.288 um M6
  straps. The partition now has M7 straps at 2.7 um as its pins, and the
  top joins its M8 mesh to them.
* ECO setup step (commit ee3de56). The partition's ECO ended with one setup
  miss after its reroute (-13.9 ps at SS on run 10's grid, -1.9 ps with the
  M7 pins), from a hold delay cell that met setup on the old wires. The ECO
  now steps such a cell to the first delay cell that keeps setup and hold
  at no margin, and routes again.

Drop model
----------

A drop model of the top with the macros alone, built as sign-off builds its
own analysis and fed at the same bump points, took two minutes a net. On
run 10's grid it read 15.98 mV at u_port4, where sign-off had read
16.04 mV, and 8.6 mV at the fabric FIFO memories. With the partition's M7
pins it read:

.. list-table:: Drop model of the top, macros only (mV)
   :header-rows: 1

   * - grid
     - partitions, VDD
     - partitions, VSS
     - memories, VDD
   * - run 10, pins on M6
     - 10.6 to 16.0
     - not modelled
     - 8.6
   * - pins on M7
     - 5.8 to 5.9
     - 3.3 to 3.4
     - 8.7

The top's own cells read 8.9 mV (1.28%) in run 10's sign-off, so the top is
expected near that figure. Sign-off has not judged the new grid yet.

Partition
---------

The flow routed the partition with no router marker. Its ECO swapped and
added delay cells for 205 hold ends at FF (-15.11 ps before), and the new
step then changed ``input472`` from HB1xp67_L to BUFx2_R, whose sharper
edge costs the register less setup time. The flow's slack after the ECO:
+0.28 ps setup at SS and +0.30 ps hold at FF.

``signoff run signoff/icp_port.toml --record``, 6 threads, 25 minutes::

    PASS  bench        15 of 15 items passed
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 110 (control): rtl/icp_rx_check.sv:56: 'result_type == TYPE_IDLE' stuck at 1, in the logic of u_rx.u_check.lost
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.59571 % (at most 0.5), 4.17 mV at u_rx.u_buffer.u_ram.g_bank[0].u_ram (7.292, 82.608)
            fail drop/VSS: 0.58757 % (at most 0.5), 4.11 mV at u_rx.u_buffer.u_ram.g_bank[0].u_ram (7.292, 82.224)
    SIGNOFF FAIL icp_port (not signed off): 26 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +3.1 ps at SS and hold +0.45 ps at FF; power is 71.9 mW. The
partition's own drop rose from 0.41% to 0.60%, because its analysis now
feeds the M7 pins, and the current of each VC SRAM, which sign-off also
takes at the middle of its pins, climbs to M7 through a few six-cut M6 to
M7 via arrays: those beside the SRAMs carry 0.66 mA each. Mutant 110 is a
survivor of the new draw. The partition bench's ``test=crc_one`` has since
had a stale init flit sent to the port while the link is up, which must be
ignored, and it fails with mutant 110 (commit b58dd78). Sign-off's function checks
on that commit (``--only design,bench,coverage,mutants``) passed: 100% of
lines and branches, 28 of 30 mutants caught over all modules and 18 of 20
in control logic. The survivors left (7, 12, 90 and 108) are those that the
design review lists as changing no port output or as a gap in the
interface.

A second grid with the partition's M7 straps at 1.35 um was built to halve
that via current. Its ECO ended at -55.7 ps setup at SS with one hold end
left, the new step having moved ``input612`` there and back, and it was not
pursued.

Top
---

The top was synthesized, placed and routed again with the new partition.
The global router ended with a total overflow of 2,881 (1,906 on M4, 518 on
M2, 400 on M6), against 91 in run 10, and the detailed router with no
marker. The cause was not traced; the partitions' M7 is now closed to the
top, which had routed no wire there in run 10. Its ECO ended with one setup
miss at SS and one pin over the slew limit::

    stage   mode   corner     setup  fail      hold  fail  hold_tns
    before  func   slow      -20.52     2      9.23     0      0.00
    after   func   slow      -11.50     1      9.31     0      0.00
    after   func   fast      248.49     0      7.24     0      0.00
    after: 1 pins over 320 ps at the slow corner _33533_/A

The failing path runs from ``u_alloc.grant_vc[1]`` to port 0's
``xb_rx_grant_vc[1]``, across half the strip, and begins with six BUFx2
buffers in a row that the placement repair left on it, about 125 ps.

One fix was tried in a scratch copy on 4 threads and not kept: the top's
global route step removed every repair buffer whose single load was another
repair buffer before it repaired again. That took out 9,176 buffers, most
of them repeaters on the band's long wires, and the repair after it ended
at -72.2 ps with 34 failing ends. A fix has to tell the six buffers that
stand together, with about 1 fF on each, from repeaters along a wire.

Not done
--------

The top's whole sign-off was not run at this commit, and neither level is
signed off. The two drop misses are listed in ``signoff/pending``, and the
top's ECO miss stops ``make signoff`` at the top's ECO.
