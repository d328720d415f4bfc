Low-power revision
==================

Revision ``low_power`` has the function, outline, pins and pin order of ``eco_abc``, so that the SoC can take it in place of ``eco_abc``. It is built again from synthesis with the floorplan, macro placement, pin placement and power grid of the base, and it must stay at or below 16.4 mW on sign-off's workload run, 20% below the 20.477 mW that ``eco_abc`` measured (``runs/power.rst``). Every other limit of the block applies to it unchanged.

The revision saves power in two places. The clock tree is rebuilt from small cells, its balance delay included, and a short RTL change stops the clock of register banks and the read of SRAMs in the cycles where they hold their value.

Power budget
------------

The savings below start from the measured breakdown of ``eco_abc``. They are estimates, and no two rows count the same cells. A cell's internal energy for one clock cycle is taken from the typical Liberty at a slew of 0.1 ns and its own light load: 0.142 pJ for ``sg13g2_buf_16``, 0.071 pJ for ``buf_8``, 0.035 pJ for ``buf_4`` and 0.019 pJ for ``buf_2``. A buffer of any of these sizes that drives the input of the next one adds 0.096 to 0.110 ns at slow and 0.061 to 0.072 ns at typical, so a chain of small buffers gives about the delay of a chain of large ones at an eighth of the internal energy.

.. list-table::
   :header-rows: 1

   * - Change
     - eco_abc (mW)
     - Saving (mW, estimate)
     - Basis
   * - Balance chains in ``buf_2`` cells
     - 3.34
     - 2.8
     - Chains resized from ``buf_16`` to ``buf_2`` keep their delay within 5% and take 0.15 to 0.16 of the energy with the switching of their nets.
   * - Leaf buffers sized to their load
     - 3.33
     - 1.2
     - 1,813 leaves, 876 of them ``buf_16`` and 908 ``buf_8``, drive at most 6 clock pins. ``buf_2`` or ``buf_4`` drives that and a reserve for one more flop at slow within the slew target. Internal power falls from 2.20 to about 0.9 mW. Switching is unchanged.
   * - Tree buffers every 300 um in place of every 100 um
     - 2.57
     - 0.5
     - 949 tree buffers, 766 of them ``buf_8``. A trial on the base's placement with a buffer every 300 um and ``buf_2`` and ``buf_4`` cells below a ``buf_8`` root built the trees with 403 tree buffers, and the insertion at slow fell from 4.18 to 3.70 ns before any other change.
   * - No dummy loads
     - 0.24
     - 0.24
     - 597 cells with no timing purpose.
   * - SRAM read enable low while the macro is not selected
     - 0.16
     - 0.16
     - Modelled clock-pin power in the unselected states (``runs/power.rst``, SRAM macros).
   * - Load enables on holding banks
     - 2.08
     - 0.3 to 0.6
     - Clock-pin power of the banks that ``runs/power.rst`` lists as holding in most cycles, less what each new bank gate costs in every cycle (its closed clock pin) and in its open cycles (its root, leaves and any balance cells).
   * - **Total**
     -
     - **5.2 to 5.5**
     - 20.48 mW less the savings gives 15.0 to 15.3 mW, 1.1 to 1.4 mW under the limit of 16.4 mW.

The earlier estimates of ``runs/power.rst`` (no chains at all, or the ``u_cg_viterbi`` branch made shallower) are not counted, because the chain row above already takes the chains' power, and both counted the same cells. A shallower ``u_cg_viterbi`` branch still shortens every other branch's balance delay and the insertion, so it is kept as a means to meet the skew target, not as a saving.

Clock structure
---------------

Each clock keeps its own tree rooted at its port, and every unit and bank gate of ``eco_abc`` stays. The tree builder builds one tree behind every gate and one for the ungated registers, from ``sg13g2_buf_2`` and ``buf_4`` cells with ``buf_8`` only at the root of a tree, a buffer every 300 um, sinks clustered by 6 within 100 um and no dummy loads. It then balances the trees of a clock against the slowest one with chains of delay buffers. After it, the stage script changes the tree as follows:

#. Every balance-chain cell is resized to ``sg13g2_buf_2``. The chains stay where the builder put them, in front of the gates, so that each gate's enable keeps its time and each SRAM tap keeps its side of every gate.
#. Every leaf buffer is resized to the smallest of ``buf_2``, ``buf_4`` and ``buf_8`` that drives the leaf's load and 46 fF more, one flop 300 um away, within 0.25 ns at slow. Tree buffers keep the builder's size, because a smaller tree buffer adds its delay to every register below it. With every clock buffer at ``buf_2``, a trial on the base's placement reached 5.2 ns of insertion at slow.
#. Arrivals are timed again on placement parasitics. The registers of each gate, counted for the gate nearest above them, and the ungated registers whose mean arrival lies more than 0.10 ns from the clock's mean get ``buf_2`` cells added at the head of their branch, or taken off where the head or the chain in front of the gate holds one, in up to six rounds, with each correction halved after the third. Clock wires are estimated at 0.65e-3 kOhm/um and 1.3e-4 pF/um, fitted to the extracted arrivals of the second build (``runs/low_power.rst``), where the platform's Metal2 resistance had balanced the branches on arrivals 0.1 ns rms away from the routed ones.
#. The SRAM clock taps, the port-register moves and the timing repair follow as in the base flow. Port registers of ``core_clk`` are held within 0.10 ns of the mean, and a late one with no leaf near it that has room gets a ``buf_2`` of its own from higher up its branch, below its gate.

Gates stay at the middle of the registers that they gate, because the enables of bank gates come from logic next to those registers and a gate near the clock root would take the time for that logic away.

Tree targets
------------

The tree targets of ``low_power`` are those of the base with the same derivations, and two more bound the power that the tree may spend. The specification gives them (Clock tree and scan), and ``flow/drm_scanner/clock_report.tcl`` and ``flow/low_power/tree_power.tcl`` measure them.

RTL change
----------

``eco/low_power.patch`` is applied after ``eco/eco_c.patch``. It changes only banks and macros named in ``runs/power.rst``. Each new enable comes from control signals that exist before the data, such as a state, a start or a read strobe, never from the register's own next value, so that it meets its clock-gating check with the gate's clock as early as it is. It is true in every cycle in which the register's next value differs from its present value, so every register keeps the value that it has in ``eco_abc`` in every cycle from reset, unknown values included. Synthesis gates banks of 8 or more with an enable, as in the base, and the test pin of each new gate is on ``scan_en``.

How a tree is judged
--------------------

Each candidate tree is judged at the tree stage before routing. ``flow/low_power/tree_power.tcl`` reads the tree database on placement parasitics with the workload activity of ``eco_abc``'s release run. Registers keep their names, so each gate's open share comes from the registers behind it in ``eco_abc``. A gate that ``eco_abc`` does not have takes its parent's share, an upper bound, and the report names it. The estimate is calibrated once on ``eco_abc``'s own final database, where it reads 1.2% high on the clock network, and again on the first routed sign-off of ``low_power``, whose leaves carry a larger share of wire. A tree is routed only when it meets the targets above and setup and hold are nearly met.
