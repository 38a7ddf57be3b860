021: the place and route tool's netlist update on the frozen top
==================================================================

Release 1.3 adds the first-error capture as an ECO on release 1.2's routed
top. The place and route tool has its own command that makes a routed
design take on a new netlist, so it was tried first, on the rebuilt release
1.2 top (DEF digest 8ba3a2322137) and the patched top's synthesized netlist
(21,591 cells against 21,346 before the change).

The command compares every input of a register, block or output port
between the two netlists and rewires those whose signal differs. It found
far more than the change holds and stopped on the first frozen clock gate
that it meant to change:

.. code-block:: text

   [INFO ECO-0020] Of 33508 inputs of registers, blocks and output ports 4615 get another signal.
   122 gates of the new netlist come, 0 signals are mended by a few gates, 0 inputs of gates move.
   The solver proved 405 nets equal and gave up on 0.
   [ERROR ECO-0017] The new netlist changes u_edge_in.g_group\[13\].u_valid_gate.u_icg, which is
   under dont_touch or has fixed wires.

The synthesized netlist has neither the scan chains, the clock tree with
its branch and trunk buffers, nor the hold cells of the routed top, so the
scan inputs, clock pins and padded data inputs all count as changed. Taking
them on would rebuild the parts of the frozen top that the ECO must keep,
and clearing the dont_touch marks would only let it do so.

Decision
--------

The ECO is planned by the project's own script, ``scripts/eco_plan.py``. It
gives every net of the frozen synthesized netlist, the patched one and the
routed top a value over 256 random patterns, from the ports and the outputs
of registers, gates and blocks (by name) through the logic. An input whose
value differs between the two synthesized netlists has changed. On the
same 33,508 inputs it found 176 changed: the 167 inputs of the 82 new
registers and clock gates, the data inputs of the eight first stages of the
error status synchronizers, and the data input of ``sr[10]`` of the ring.
Their cones are copied from the patched netlist, each net taking an
existing net of the routed top with the same value where one lies within
25 um, or any such net for a register or port output. The layout stage
then edits the database with OpenROAD's commands. Run record 022 follows
the ECO through layout.

=======================================  ===============  ==================
Inputs with another signal               Netlist update   ``eco_plan.py``
=======================================  ===============  ==================
of registers, blocks and output ports    4,615            176
of them on frozen cells                  not reported     9
gates brought in                         122              159 copied
frozen cells left without load           not reported     1
outcome                                  stopped          plan written
=======================================  ===============  ==================

The equivalence of the result with the patched RTL is not taken from the
random patterns: sign-off's ``equiv`` and ``rtl`` checks prove the ECO's
final netlist against the patched synthesized netlist and the patched RTL.
