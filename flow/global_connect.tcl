# Supply connections for new cells

# Join the supply pins of cells that the placer and the resizer added since the power grid.
global_connect
