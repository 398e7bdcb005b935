sim/cells/EHXPLLL.sv
sim/cells/DCCA.sv
sim/cells/ECLKBRIDGECS.sv
sim/cells/ECLKSYNCB.sv
sim/cells/CLKDIVF.sv
sim/cells/DELAYF.sv
sim/cells/IDDRX2F.sv
sim/cells/ODDRX2F.sv
sim/cells/IDDRX1F.sv
sim/cells/ODDRX1F.sv
sim/cells/PDPW16KD.sv
sim/cells/BB.sv
sim/cells/DP16KD.sv
sim/cells/LUT4.sv
