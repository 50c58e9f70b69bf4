# torus_ingress

`torus_ingress` is the dateline virtual-channel ingress port of an eight-port
3D-torus switch, in ASAP7. Every cycle it takes one 256-bit flit from the link
layer on its south edge, buffers it in one of eight virtual channels (eight
48-flit rings in twelve 128x64 SRAMs, two flits per VC staged in flops),
routes it in dimension order with dateline classes, allocates an output VC and
its downstream credit, and sends it to the crossbar on its north edge. The
base revision is built for 1.03125 GHz and the ECO revision for 1.0625 GHz.

![Placement](runs/place.png)

The plan is [doc/plan.rst](doc/plan.rst), the behaviour at the ports and
registers is [doc/interface.rst](doc/interface.rst), and the review of the plan
is [doc/design_review.rst](doc/design_review.rst).

## Status

FIGURES_TABLE

Nothing is signed off yet. The open items stand in
[signoff/pending](signoff/pending).

## Using the repository

The test command, which CI runs:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), a four-state reset check in Icarus and its planted fault,
the flow through global placement with the flow's own checks, the floorplan
and scan check, and `signoff run --early` on the placed database. Other
targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | The flow stages, each saved as a database under `build/flow/` |
| `make bench` | The testbench on the RTL through the sign-off command |
| `make model` | The Murphi models of the protocol and the pipeline (outside CI) |
| `make picture` | The placement picture |

## Tools

The project needs these installed tools:

* `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS
  signs a revision off.
* OpenROAD-flow-scripts with its asap7 platform (`FLOW_HOME`), Yosys with
  `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout.
* The Debian package `rumur` and `gcc` for `make model`.

`build/` holds every generated file and is never committed.
