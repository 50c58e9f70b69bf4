#!/usr/bin/env python3
# Netlist patch of the wraparound ECO
#
# Writes the Tcl plan that eco/wrap_eco.tcl carries out on the routed database: the mapped
# modules of eco/wrap_logic.v as new cells, the nets that they read and drive, and the six
# new registers. Every existing cell keeps its name. A net is named by its key:
#   qn REG     the QN net of register REG (its instance name up to the '$')
#   d REG      the net on REG's D pin before the patch
#   net NAME   an existing net, found by eco/net_finder.py
#   new NAME   a net that the patch creates
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import net_finder  # noqa: E402

PREFIX = "wrap_eco_"


def fail(message):
    print(f"WRAP PATCH FAIL: {message}")
    sys.exit(1)


def bits(name, count, start=0):
    return [f"{name}[{start + k}]" for k in range(count)]


# Registers that the logic reads
def qn(register):
    return ("qn", register)


def slice0(name):
    return f"g_slice[0].u_slice.{name}"


def plan():
    coord = [qn(f"u_buffer.route_coord[{k}]") for k in range(12)]
    size = [qn(f"u_buffer.route_size_m1[{k}]") for k in range(12)]
    wrap = [("new", f"route_wrap_qn[{k}]") for k in range(3)]
    missing_q = [("new", f"port_missing_q[{k}]") for k in range(6)]
    missing = [("new", f"port_missing_n[{k}]") for k in range(6)]
    own_q = [("new", f"own_port_q[{k}]") for k in range(3)]
    own = [("new", f"own_port_n[{k}]") for k in range(3)]
    wrap_next = [("new", f"wrap_next[{k}]") for k in range(3)]
    instances = []

    # ports onto missing links, from the register file's next state
    instances.append(("missing", "wrap_missing", {
        "coord": [("d", f"u_csr.cfg_coord[{k}]") for k in range(12)],
        "size": [("d", f"u_csr.cfg_size_m1[{k}]") for k in range(12)],
        "wrap": wrap_next,
        "missing": [("new", f"port_missing_next[{k}]") for k in range(6)]}))

    # repeaters from the register file to the slices and the rings
    for k in range(6):
        instances.append((f"missing_repeat{k}", "buffer", {"A": [missing_q[k]], "Y": [missing[k]]}))
    for k in range(3):
        instances.append((f"own_repeat{k}", "buffer", {"A": [own_q[k]], "Y": [own[k]]}))

    # lookahead of slice 0 as it is registered
    instances.append(("capture", "wrap_capture", {
        "lookahead": [("d", slice0(f"in_data[{13 + k}]")) for k in range(3)],
        "head": [("d", "u_rx.d_head")], "enable_next": [("d", "u_buffer.cfg_enable")],
        "missing_n": missing, "own_n": own,
        "lookahead_new": [("new", f"capture_lookahead[{k}]") for k in range(3)]}))

    # refilled head onto a missing link, as it is read
    instances.append(("barred", "wrap_barred", {
        "head": [("d", "u_buffer.land_head")],
        "port": [("d", f"u_buffer.flight_port[{k}]") for k in range(3)],
        "missing_n": missing, "barred": [("new", "flight_barred_next")]}))

    # landing lookahead
    instances.append(("land_terms", "wrap_land_terms", {
        "barred_n": [("new", "flight_barred_qn")], "own_n": own,
        "b": [("new", f"land_b[{k}]") for k in range(3)]}))
    for k in range(3):
        instances.append((f"land_merge{k}", "wrap_merge", {
            "a": [("new", "flight_barred_qn")], "late": [qn(f"u_buffer.flight_port[{k}]")],
            "b": [("new", f"land_b[{k}]")], "y": [("new", f"land_lookahead_n[{k}]")]}))

    # direction bit of the decoder in D
    instances.append(("decode_direction", "wrap_direction", {
        "valid": [("net", "rewrite_valid")],
        "lookahead_n": [qn(slice0(f"in_data[{13 + k}]")) for k in range(3)],
        "destination_n": [qn(slice0(f"in_data[{k}]")) for k in range(12)],
        "coord_n": coord, "size_n": size, "wrap_n": wrap,
        "a": [("new", "decode_direction_a")], "b": [("new", "decode_direction_b")]}))
    instances.append(("decode_merge", "wrap_merge", {
        "a": [("new", "decode_direction_a")], "late": [("d", slice0("sram_write_data[13]"))],
        "b": [("new", "decode_direction_b")], "y": [("new", "decode_direction")]}))

    # direction bit of the decoder in X
    instances.append(("send_direction", "wrap_direction", {
        "valid": [("net", "raw_sent")],
        "lookahead_n": [("net~", f"out_next_{13 + k}") for k in range(3)],
        "destination_n": [("net~", f"out_next_{k}") for k in range(12)],
        "coord_n": coord, "size_n": size, "wrap_n": wrap,
        "a": [("new", "send_direction_a")], "b": [("new", "send_direction_b")]}))
    instances.append(("send_merge", "wrap_merge", {
        "a": [("new", "send_direction_a")], "late": [("d", slice0("out_data[13]"))],
        "b": [("new", "send_direction_b")], "y": [("new", "send_direction")]}))

    # register file
    instances.append(("csr", "wrap_csr", {
        "req_n": [qn("u_axi.req")], "ack_n": [qn("u_csr.ack")], "write_n": [qn("u_axi.req_write")],
        "write_addr_n": [qn(f"u_axi.write_addr[{k}]") for k in range(2, 12)],
        "read_addr_n": [qn(f"u_axi.read_addr[{k}]") for k in range(2, 12)],
        "wdata_n": [qn(f"u_axi.req_wdata[{k}]") for k in range(3)],
        "wstrb_n": [qn("u_axi.req_wstrb[0]")], "enable_n": [qn("u_csr.cfg_enable")],
        "reset_n": [qn("rst_csr")], "wrap_n": [("new", f"cfg_wrap_qn[{k}]") for k in range(3)],
        "old_rdata": [("d", f"u_csr.ack_rdata[{k}]") for k in range(3)],
        "old_error": [("d", "u_csr.ack_err")],
        "rdata": [("new", f"ack_rdata_next[{k}]") for k in range(3)],
        "error": [("new", "ack_err_next")], "wrap_next": wrap_next}))

    # copy beside the decoders
    instances.append(("copy", "wrap_copy", {
        "reset_n": [qn("rst_buffer")], "wrap_next": wrap_next,
        "copy_next": [("new", f"route_wrap_next[{k}]") for k in range(3)]}))

    # new registers, each beside an ungated neighbour of its group and in that neighbour's chain
    flops = []
    csr_neighbours = ["u_csr.cfg_enable", "u_csr.cfg_locked", "u_csr.cfg_rowlim[0]", "u_csr.cfg_rowlim[1]",
                      "u_csr.cfg_rowlim[2]", "u_csr.cfg_rowlim[3]"]
    for k in range(3):
        flops.append((f"u_csr.cfg_wrap[{k}]", csr_neighbours[k], ("new", f"wrap_next[{k}]"), ("new", f"cfg_wrap_qn[{k}]")))
        flops.append((f"u_buffer.route_wrap[{k}]", "u_buffer.route_coord[0]", ("new", f"route_wrap_next[{k}]"), ("new", f"route_wrap_qn[{k}]")))
    for k in range(6):
        flops.append((f"u_buffer.port_missing[{k}]", csr_neighbours[k], ("new", f"port_missing_next[{k}]"), missing_q[k]))
    for k in range(3):
        flops.append((f"u_buffer.own_port[{k}]", csr_neighbours[3 + k], ("d", f"u_csr.cfg_port[{k}]"), own_q[k]))
    flops.append(("u_buffer.flight_barred", "u_buffer.land_head", ("new", "flight_barred_next"), ("new", "flight_barred_qn")))

    # sinks: D pins and QN nets taken over
    drives = [(slice0("sram_write_data[13]"), ("new", "decode_direction")),
              (slice0("out_data[13]"), ("new", "send_direction")),
              ("u_csr.ack_err", ("new", "ack_err_next"))]
    drives += [(f"u_csr.ack_rdata[{k}]", ("new", f"ack_rdata_next[{k}]")) for k in range(3)]
    drives += [(slice0(f"in_data[{13 + k}]"), ("new", f"capture_lookahead[{k}]")) for k in range(3)]
    replaces = [(f"u_buffer.flight_port[{k}]", ("new", f"land_lookahead_n[{k}]")) for k in range(3)]
    return instances, flops, drives, replaces


# Cells that stand in front of a late net, and the repeaters, get a stronger, faster master
FAST_MASTERS = {"AO21x1_ASAP7_75t_L": "AO21x2_ASAP7_75t_SL"}
REPEATER = "BUFx4f_ASAP7_75t_L"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logic", required=True, help="folder of the mapped modules")
    parser.add_argument("--found", required=True, help="eco/net_finder.py output")
    parser.add_argument("--synth", required=True, help="synthesis of the patched RTL, for the new registers' names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    found = json.loads(Path(args.found).read_text())
    synth_text = Path(args.synth).read_text()
    instances, flops, drives, replaces = plan()
    lines = ["# Generated by eco/wrap_patch.py; do not edit", ""]
    inverters = {}
    cell_count = 0

    # Resolve a key to the Tcl form that eco/wrap_eco.tcl reads
    def key(source):
        nonlocal cell_count
        kind, name = source
        if kind in ("net", "net~"):
            wanted = 1 if kind == "net~" else 0
            if name not in found:
                fail(f"no finder target {name}")
            nets = [n for n, p in found[name]["nets"] if p == wanted]
            if nets:
                return f"{{net {{{sorted(nets)[0]}}}}}"
            other = [n for n, p in found[name]["nets"]]
            if not other:
                fail(f"target {name} has no net")
            if name not in inverters:
                inverter = f"{PREFIX}invert_{len(inverters)}"
                net = f"invert_{len(inverters)}_out"
                lines.append(f"eco_cell {{{inverter}}} INVx1_ASAP7_75t_L {{A {{net {{{sorted(other)[0]}}}}}}} {{Y {{new {{{net}}}}}}}")
                cell_count += 1
                inverters[name] = f"{{new {{{net}}}}}"
            return inverters[name]
        return f"{{{kind} {{{name}}}}}"

    # Place each mapped module
    for label, module, connections in instances:
        if module == "buffer":
            lines.append(f"eco_cell {{{PREFIX}{label}}} {REPEATER} {{A {key(connections['A'][0])}}} {{Y {key(connections['Y'][0])}}}")
            cell_count += 1
            continue
        path = Path(args.logic) / f"{module}.v"
        if not path.exists():
            fail(f"{path} is missing; run the mapping first")
        ports, assigns, cells = net_finder.read_netlist(path)
        alias = {}
        for port, sources in connections.items():
            width = sum(1 for p in ports if p == port or p.startswith(port + "["))
            if width != len(sources):
                fail(f"{module}.{port} has {width} bits, the plan gives {len(sources)}")
            for index, source in enumerate(sources):
                bit = port if width == 1 and port in ports else f"{port}[{index}]"
                alias[bit] = key(source)
        for port in ports:
            if port not in alias:
                fail(f"{module}.{port} is not connected by the plan")

        # nets inside the module are new, and assigns join nets
        def net_key(net):
            if net in alias:
                return alias[net]
            if net in ("1'b0", "1'b1"):
                fail(f"{module} ties a pin to a constant")
            return f"{{new {{{label}_net{net.strip('_')}}}}}"

        for target, source in assigns:
            if target in ports and ports[target] == "output":
                if source in alias:
                    fail(f"{module} passes input {source} straight to output {target}")
                alias[source] = alias[target]
            else:
                fail(f"{module} has an assign that the plan cannot take: {target} = {source}")
        for master, name, pins, _ in cells:
            if module == "wrap_merge":
                master = FAST_MASTERS.get(master, master)
            connections_text = " ".join(f"{{{pin} {net_key(net)}}}" for pin, net in pins.items())
            lines.append(f"eco_cell {{{PREFIX}{label}_cell{name.strip('_')}}} {master} {connections_text}")
            cell_count += 1

    # New registers, named as the patched synthesis names them
    for register, neighbour, data, output in flops:
        match = re.search(r"\\(" + re.escape(register) + r"\$\S*) ", synth_text)
        if not match:
            fail(f"the patched synthesis has no register {register}")
        lines.append(f"eco_flop {{{match.group(1)}}} {{{neighbour}}} {key(data)} {key(output)}")
        cell_count += 1

    # Sinks
    for register, source in drives:
        lines.append(f"eco_drive_d {{{register}}} {key(source)}")
    for register, source in replaces:
        lines.append(f"eco_replace_qn {{{register}}} {key(source)}")

    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"wrap patch: {cell_count} cells and {len(flops)} registers in {args.out}")


if __name__ == "__main__":
    main()
