Belel-URX
=========

Belel-URX is the upstream pseudowire receiver and burst correlator of one slice of the remote-PHY cable core chip.
It takes L2TPv3 pseudowire frames from one 100GbE MAC, matches every DOCSIS burst with its grant, and hands the
bursts to reassembly in grant order. The block is flat, in the ASAP7 PDK, with the core at 1.0 GHz.

The specification is the plan of the block, with its floorplan and clocking, and the interface note is the
contract at the ports and registers. The unit notes describe the parts as built: the internal interfaces, the
front half of the datapath, the clocking and register crossing, the constraints, and the floorplan, power grid
and scan. The protocol models, the verification note and the review table record what was checked, and the
integration notes and the release note are for the chip.

.. toctree::
   :maxdepth: 1

   specification
   interface
   microarchitecture
   frontend
   clocking
   constraints
   flow
   models
   verification
   integration
   design_review
   release
