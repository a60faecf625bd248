.. ==========================================================================
.. integration.rst : notes for chip integration of orw_engine
.. ==========================================================================

=========================================
orw_engine integration notes
=========================================

1 Block
=======

``orw_engine`` is delivered as one hard block on sky130hd with its GDS,
routed netlist, LEF abstract, Liberty timing views, SPEF and the SDC of each
mode. Ports, registers and transfer rules are in ``doc/interface.rst``.

2 Connections
=============

The connection rules below bind the chip top.

* The frame-buffer DMA channel that answers ``treq`` and drives ``fill`` must
  be reset with ``core_rst_n``. After a core reset the engine owes nothing
  and expects nothing, and a stale response would be written into the wrong
  memory.
* ``core_clk`` and ``reg_clk`` are asynchronous. The block synchronizes
  every crossing itself, so the chip's constraints need no exception between
  its ports beyond those in the block's SDC.
* ``test_mode`` is static in each mode. It is 0 in function and 1 in scan
  shift, where it also bypasses the reset synchronizers and holds every SRAM
  chip select inactive.
* ``trk_in`` and ``trk_out`` belong to the feature tracker's 128-bit bus. The
  pins sit on the west and east edges at the same height, so the bus crosses
  the block in a straight line with two register stages and no reset.
* The supply nets are ``VPWR`` and ``VGND``. They are brought out as met5
  straps at the west and east edges, where the chip grid joins them.

3 Software
==========

A map wider than one strip is issued as one start command per strip
(``doc/interface.rst`` section 6.2). The output of each start is in row
order. A new image needs KEEP_TILES at 0, and a terrain patch that changed
needs LOAD_TERRAIN at 1. The first start after a core reset reloads the
terrain in any case.
