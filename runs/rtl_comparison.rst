RTL comparison after synthesis changes
======================================

The whole sign-off run of the routed base failed ``rtl``, while ``equiv`` proved the routed netlist equal to the synthesized one::

   fail registers: 740 of 6982 registers' next states differ from the RTL: corrections_done, u_acquisition.hold_tg_im[0], ...
   note: 64 registers of the RTL have no partner: u_demapper.u_deint_ram.wmask[5], ...

The synthesis log showed two causes. Yosys's ``synth`` extracted nine state machines (``u_acquisition.decision``, ``u_corrections.state``, ``u_fft.state`` and six more) and recoded them, so registers of the same name held other codes. Its ``opt_merge`` also merged registers with equal inputs, such as the byte-lane copies of the deinterleaver write mask and the sign bits of several sums. These registers have no reset, so from random start states the RTL's copies and the netlist's single register disagree, and every register that they feed then disagrees as well.

Synthesis now runs the steps of ``synth`` without ``fsm`` and with ``-keepdc`` on every optimization (``flow/drm_scanner/synth.tcl``). A register without a reset or initial value is then neither merged nor removed.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flip-flops
     - Logic cells
     - ``rtl`` on the placed database
   * - Base, ``synth -flatten``
     - 6,958
     - 45,292
     - 740 of 6,982 registers differ (routed base)
   * - ``synth -nofsm``
     - 6,932
     - 45,419
     - 785 of 7,002 registers and 25 SRAM inputs differ, 64 RTL registers without partner
   * - Own steps with ``-keepdc``, no ``fsm``
     - 7,032
     - 45,637
     - pass, every point proved, 79 s

The runs were ``signoff run signoff/drm_scanner.toml --only rtl`` on a copy of each revision's ``placed.odb``. Two earlier attempts compared ``scan.odb`` and failed on almost every register, because the scan enable of the replaced flip-flops is left unconnected until the chains are stitched at global placement. They say nothing about the netlists.

The ``-keepdc`` netlist has 100 more flip-flops than the ``-nofsm`` one, and the check found a partner in the RTL for every register of it.
