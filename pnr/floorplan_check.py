# Packs the design and applies the floorplan, without placing (nextpnr-ecp5 --run)
ctx.pack()
exec(open("pnr/floorplan.py").read())
