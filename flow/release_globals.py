# -----------------------------------------------------------------------------
# release_globals.py  Release global clock routes before re-timing
# -----------------------------------------------------------------------------

# Run by nextpnr before routing (--pre-route) on a routed design loaded with
# --no-pack --no-place. The global router does not recognise the loaded global
# routes and fails on the RXC buffer's, so every net driven by a DCCA is
# released and routed again. The tools give these routes no delay, and every
# other net keeps its loaded route.
#
# make pnr-retime no longer loads the routed JSON this way, because a design
# loaded without packing times every carry half as the first of its slice.
# It packs the netlist again and uses restore_routed.py.

names = []
for name, net in ctx.nets:
    if net.driver.cell is not None and net.driver.cell.type == "DCCA":
        names.append(name)

for name in names:
    ctx.ripupNet(name)

print(f"release_globals: {len(names)} global nets released: {' '.join(names)}")
