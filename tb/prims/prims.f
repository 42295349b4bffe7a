+incdir+tb/prims
tb/prims/BB.sv
tb/prims/CLKDIVF.sv
tb/prims/DCCA.sv
tb/prims/DELAYF.sv
tb/prims/DP16KD.sv
tb/prims/ECLKSYNCB.sv
tb/prims/EHXPLLL.sv
tb/prims/IDDRX1F.sv
tb/prims/IDDRX2F.sv
tb/prims/IFS1P3DX.sv
tb/prims/MULT18X18D.sv
tb/prims/ODDRX1F.sv
tb/prims/PDPW16KD.sv
tb/prims/OFS1P3DX.sv
tb/prims/TRELLIS_IO.sv
tb/prims/USRMCLK.sv
