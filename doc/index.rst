Slow-track trigger board
========================

These chapters describe the timing-layer slow-track trigger board on an
LFE5U-85F. A new reader should start with the specification.

.. list-table::
   :header-rows: 1

   * - Chapter
     - Contents
   * - *Specification*
     - units, clocks, event builder, data records and datagrams, Ethernet,
       budgets and margins, resets, clock crossings, assumptions
   * - *Data formats and arithmetic*
     - link words, stored cluster, bank read port, extrapolation and vote
   * - *Interface*
     - ports, registers, and what happens where requests meet
   * - *Clock and reset plan*
     - PLLs, edge clocks, reset sequence, realignment after clock loss
   * - *Pinout*
     - balls, banks and I/O standards
   * - *Floorplan*
     - fixed sites of the hit lanes' block RAMs and how they are checked,
       and the endpoint analysis of a routed design
   * - *Event buffer and readout protocol*
     - event ring, acknowledgement, rewind, register replay and the SRAM
       controller
   * - *Test case files*
     - folders that the model writes and the testbench plays
   * - *Design review*
     - review findings, and the tests and runs for each with their results
