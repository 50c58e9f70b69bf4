#!/usr/bin/env python3
# Netlist patch of the wraparound ECO
#
# Writes the Tcl plan that eco/wrap_eco.tcl carries out on the routed database: the mapped
# modules of eco/wrap_logic.v as new cells, the nets that they read and drive, and the twelve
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


def plan(found):
    coord = [qn(f"u_buffer.route_coord[{k}]") for k in range(12)]
    size = [qn(f"u_buffer.route_size_m1[{k}]") for k in range(12)]
    wrap = [("new", f"route_wrap_qn[{k}]") for k in range(3)]
    missing = [("new", f"missing[{k}]") for k in range(6)]
    own = [("new", f"own[{k}]") for k in range(3)]
    wrap_next = [("new", f"wrap_next[{k}]") for k in range(3)]
    reset_n = [qn("rst_buffer")]
    instances = []

    # ports onto missing links and this port's number, from the copies beside the decoders
    instances.append(("missing", "wrap_missing", {"coord_n": coord, "size_n": size, "wrap_n": wrap,
                                                   "missing": missing}))
    instances.append(("own", "wrap_own", {"select_n": [qn(f"u_buffer.port_select[{p}]") for p in range(1, 8)],
                                          "own": own}))

    # lookahead of slice 0 as it is registered
    instances.append(("capture", "wrap_capture", {
        "lookahead": [("d", slice0(f"in_data[{13 + k}]")) for k in range(3)],
        "head": [("d", "u_rx.d_head")], "enable_next": [("d", "u_buffer.cfg_enable")],
        "missing": missing, "own": own,
        "lookahead_new": [("new", f"capture_lookahead[{k}]") for k in range(3)]}))

    # a refilled raw head onto a missing link, checked at each ring's read port before the
    # refill's VC selects it, as the released lookahead is. The select reads the one-hot
    # refill pick, found as the D nets of in_flight outside a reset; run 27's first placement
    # selected by the encoded VC number (the D nets of flight_vc) and read -88 ps there. A
    # read signal that synthesis left in two halves is joined first.
    barred = [("new", f"read_barred[{v}]") for v in range(8)]
    for v in range(8):
        terms = {"missing": missing, "barred": [barred[v]]}
        for port, name in [("head", f"head_at_read_{v}"), ("raw", f"raw_at_read_{v}")] + \
                          [("port", f"port_at_read_{v}_{b}") for b in range(3)]:
            if found.get(name, {}).get("roots"):
                source = ("net", name)
            elif found.get(name + "_lo", {}).get("roots") and found.get(name + "_hi", {}).get("roots"):
                source = ("new", f"{name}_joined")
                instances.append((f"join_{name}", "wrap_join", {
                    "low": [("net", name + "_lo")], "high": [("net", name + "_hi")], "joined": [source]}))
            else:
                fail(f"no net computes {name}, whole or in halves")
            terms.setdefault(port, []).append(source)
        instances.append((f"read{v}", "wrap_read", terms))
    instances.append(("read_select", "wrap_read_select", {
        "pick": [("net", f"refill_pick_{v}") for v in range(1, 8)],
        "barred": barred, "own": own, "reset_n": reset_n,
        "a": [("new", "read_a")], "b": [("new", f"read_b[{k}]") for k in range(3)]}))
    for k in range(3):
        instances.append((f"read_merge{k}", "wrap_merge", {
            "a": [("new", "read_a")], "late": [("d", f"u_buffer.flight_port[{k}]")],
            "b": [("new", f"read_b[{k}]")], "y": [("new", f"flight_port_next[{k}]")]}))

    # direction bit of the decoder in D, from the decoder's own compares
    instances.append(("decode_direction", "wrap_direction", {
        "valid": [("net", "rewrite_valid")],
        "lookahead_n": [qn(slice0(f"in_data[{14 + k}]")) for k in range(2)],
        "differs": [("net", f"d_differs_{d}") for d in range(3)],
        "below": [("net", f"d_below_{d}") for d in range(3)],
        "wrap_n": wrap, "a": [("new", "decode_direction_a")], "b": [("new", "decode_direction_b")]}))
    instances.append(("decode_merge", "wrap_merge", {
        "a": [("new", "decode_direction_a")], "late": [("d", slice0("sram_write_data[13]"))],
        "b": [("new", "decode_direction_b")], "y": [("new", "decode_direction")]}))

    # direction bit of slice 0's raw decoder
    # It reads slice 0's own copies of WRAP, two cycles behind the one beside the decoders, as
    # the raw decoder's coordinate copies are. The merged bit takes over every load of the
    # decoder's direction bit, and drives the direction bit of each staging entry that the raw
    # head is written to, since synthesis formed 15 of the 24 entries' next state from the
    # decoder's compares without that bit (run 30).
    land_wrap = [("new", f"land_wrap_qn[{k}]") for k in range(3)]
    raw_wrap = [("new", f"raw_wrap_qn[{k}]") for k in range(3)]
    instances.append(("land_copy", "wrap_land", {
        "wrap_n": wrap, "wrap": [("new", f"land_wrap_next[{k}]") for k in range(3)]}))
    instances.append(("raw_copy", "wrap_land", {
        "wrap_n": land_wrap, "wrap": [("new", f"raw_wrap_next[{k}]") for k in range(3)]}))
    instances.append(("raw_direction", "wrap_direction", {
        "valid": [("net", "raw_valid")],
        "lookahead_n": [qn(slice0(f"g_raw.header[{14 + k}]")) for k in range(2)],
        "differs": [("net", f"raw_differs_{d}") for d in range(3)],
        "below": [("net", f"raw_below_{d}") for d in range(3)],
        "wrap_n": raw_wrap, "a": [("new", "raw_direction_a")], "b": [("new", "raw_direction_b")]}))
    instances.append(("raw_merge", "wrap_merge", {
        "a": [("new", "raw_direction_a")], "late": [("net", "raw_direction")],
        "b": [("new", "raw_direction_b")], "y": [("new", "raw_direction_new")]}))

    # writes into slice 0's staging entries: the raw head's rewrite and the loads ahead of it
    for write in ("raw", "bypass", "refill"):
        valid = "raw_valid" if write == "raw" else f"{write}_valid_q"
        vc = "raw_vc" if write == "raw" else f"{write}_vc_q"
        index = "raw_index" if write == "raw" else f"{write}_index_q"
        instances.append((f"{write}_select", "wrap_slot_select", {
            "valid_n": [qn(slice0(valid))],
            "vc_n": [qn(slice0(f"{vc}[{i}]")) for i in range(3)],
            "index_n": [qn(slice0(f"{index}[{i}]")) for i in range(2)],
            "vc_hit": [("new", f"{write}_vc_hit[{v}]") for v in range(8)],
            "index_hit": [("new", f"{write}_index_hit[{i}]") for i in range(4)]}))
    entries = [(v, k, slice0(f"g_vc[{v}].g_entry[{k}].g_head.lookahead[0]")) for v in range(8) for k in range(3)]
    for v, k, register in entries:
        terms = {"pop_n": [qn(slice0(f"pop_q[{v}]"))], "merged": [("new", "raw_direction_new")],
                 "old": [("d", register)], "y": [("new", f"entry_direction[{3 * v + k}]")]}
        for write in ("raw", "bypass", "refill"):
            terms[f"{write}_hit"] = [("new", f"{write}_vc_hit[{v}]")]
            terms[f"{write}_now"] = [("new", f"{write}_index_hit[{k}]")]
            terms[f"{write}_next"] = [("new", f"{write}_index_hit[{k + 1}]")]
        instances.append((f"entry{v}_{k}", "wrap_entry", terms))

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
        "reset_n": reset_n, "wrap_next": wrap_next,
        "copy_next": [("new", f"route_wrap_next[{k}]") for k in range(3)]}))

    # new registers, each beside an ungated neighbour of its group and in that neighbour's chain
    flops = []
    csr_neighbours = ["u_csr.cfg_enable", "u_csr.cfg_locked", "u_csr.cfg_rowlim[0]"]
    for k in range(3):
        flops.append((f"u_csr.cfg_wrap[{k}]", csr_neighbours[k], ("new", f"wrap_next[{k}]"), ("new", f"cfg_wrap_qn[{k}]")))
        flops.append((f"u_buffer.route_wrap[{k}]", "u_buffer.route_coord[0]", ("new", f"route_wrap_next[{k}]"), wrap[k]))
        flops.append((slice0(f"g_raw.land_wrap[{k}]"), slice0("g_raw.land_coord[0]"),
                      ("new", f"land_wrap_next[{k}]"), land_wrap[k]))
        flops.append((slice0(f"g_raw.decode_wrap[{k}]"), slice0("g_raw.decode_coord[0]"),
                      ("new", f"raw_wrap_next[{k}]"), raw_wrap[k]))

    # sinks: D pins taken over
    drives = [(slice0("sram_write_data[13]"), ("new", "decode_direction")),
              ("u_csr.ack_err", ("new", "ack_err_next"))]
    drives += [(f"u_csr.ack_rdata[{k}]", ("new", f"ack_rdata_next[{k}]")) for k in range(3)]
    drives += [(slice0(f"in_data[{13 + k}]"), ("new", f"capture_lookahead[{k}]")) for k in range(3)]
    drives += [(f"u_buffer.flight_port[{k}]", ("new", f"flight_port_next[{k}]")) for k in range(3)]
    drives += [(register, ("new", f"entry_direction[{3 * v + k}]")) for v, k, register in entries]
    moves = [("raw_direction", ("new", "raw_direction_new"))]

    # The flow's hold delay cells between a lookahead pin and slice 0's input register come
    # out, since the capture logic now lies on that path and gives it the delay (run 29 read
    # -29.5 ps there at SS, 125 ps of it in two delay cells, with 68 to 77 ps of hold at FF).
    bypass = [f"link_flit_data[{13 + k}]" for k in range(3)]
    return instances, flops, drives, [], moves, bypass


# Cells that stand in front of a late net get a stronger, faster master, and the modules on
# late paths (mapped for speed in eco/wrap_logic.tcl) take the SLVT twin of each cell
FAST_MASTERS = {"AO21x1_ASAP7_75t_L": "AO21x2_ASAP7_75t_SL"}
LATE_MODULES = {"wrap_capture", "wrap_read", "wrap_join", "wrap_read_select", "wrap_direction", "wrap_entry"}

# An existing net that the patch reads at more than one pin is tapped through one buffer
# placed beside its driver, so that the released logic sees one more pin, not the patch's
# wiring (run 26 hung 16 fF on a lookahead register's QN). A net found only inverted gets
# an inverter there instead.
TAP = "BUFx2_ASAP7_75t_SL"
WIDE_TAP = "BUFx4f_ASAP7_75t_SL"
WIDE_USES = 6
INVERTER = "INVx2_ASAP7_75t_SL"
TAPPED_KINDS = ("qn", "net", "named", "d")
# The register file's registers feed only its own read and write paths, which the patch's
# gates join at their ends, so they are read directly.
UNTAPPED_REGISTERS = re.compile(r"^\{(qn|d) \{(u_axi\.|u_csr\.|rst_csr\})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logic", required=True, help="folder of the mapped modules")
    parser.add_argument("--found", required=True, help="eco/net_finder.py output")
    parser.add_argument("--synth", required=True, help="synthesis of the patched RTL, for the new registers' names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    found = json.loads(Path(args.found).read_text())
    synth_text = Path(args.synth).read_text()
    instances, flops, drives, replaces, moves, bypass = plan(found)
    lines = ["# Generated by eco/wrap_patch.py; do not edit", ""]
    for port in bypass:
        lines.append(f"eco_bypass_delay_cells {{{port}}}")
    taps = []
    inverters = {}

    # Resolve a key to the Tcl form that eco/wrap_eco.tcl reads
    # A found net is taken from the roots that the finder lists, in the wanted polarity where
    # one exists, else through an inverter.
    def key(source):
        kind, name = source
        if kind in ("net", "net~"):
            wanted = 1 if kind == "net~" else 0
            if name not in found:
                fail(f"no finder target {name}")
            roots = found[name]["roots"]
            if not roots:
                fail(f"target {name} has no net")
            plain = sorted(n for n, p in roots if p == wanted)
            if plain:
                return f"{{net {{{plain[0]}}}}}"
            if name not in inverters:
                net = f"invert_{len(inverters)}_out"
                taps.append((f"{PREFIX}invert_{len(inverters)}", INVERTER, f"{{net {{{sorted(n for n, _ in roots)[0]}}}}}",
                             f"{{new {{{net}}}}}"))
                inverters[name] = f"{{new {{{net}}}}}"
            return inverters[name]
        return f"{{{kind} {{{name}}}}}"

    # Map each module's cells onto the plan's nets
    cells = []
    for label, module, connections in instances:
        path = Path(args.logic) / f"{module}.v"
        if not path.exists():
            fail(f"{path} is missing; run the mapping first")
        ports, assigns, mapped = net_finder.read_netlist(path)
        alias = {}
        for port, sources in connections.items():
            width = sum(1 for p in ports if p == port or p.startswith(port + "["))
            if width != len(sources):
                fail(f"{module}.{port} has {width} bits, the plan gives {len(sources)}")
            low = min((int(p[len(port) + 1:-1]) for p in ports if p.startswith(port + "[")), default=0)
            for index, source in enumerate(sources):
                bit = port if width == 1 and port in ports else f"{port}[{low + index}]"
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
        for master, name, pins, _ in mapped:
            if module == "wrap_merge":
                master = FAST_MASTERS.get(master, master)
            elif module in LATE_MODULES:
                master = re.sub(r"_ASAP7_75t_L$", "_ASAP7_75t_SL", master)
            cells.append([f"{PREFIX}{label}_cell{name.strip('_')}", master,
                          [[pin, net_key(net)] for pin, net in pins.items()]])

    # Tap the existing nets that more than one of the patch's pins read
    uses = {}
    for _, _, pins in cells:
        for _, net in pins:
            kind = net.split()[0].lstrip("{")
            if kind in TAPPED_KINDS and not UNTAPPED_REGISTERS.match(net):
                uses[net] = uses.get(net, 0) + 1
    tapped = {}
    for net, count in sorted(uses.items()):
        if count > 1:
            out = f"{{new {{tap_{len(tapped)}_out}}}}"
            taps.append((f"{PREFIX}tap_{len(tapped)}", WIDE_TAP if count > WIDE_USES else TAP, net, out))
            tapped[net] = out
    for cell in cells:
        cell[2] = [[pin, tapped.get(net, net)] for pin, net in cell[2]]

    for name, master, source, out in taps:
        lines.append(f"eco_tap {{{name}}} {master} {source} {out}")
    for name, master, pins in cells:
        lines.append(f"eco_cell {{{name}}} {master} " + " ".join(f"{{{pin} {net}}}" for pin, net in pins))

    # New registers, named as the patched synthesis names them
    for register, neighbour, data, output in flops:
        match = re.search(r"\\(" + re.escape(register) + r"\$\S*) ", synth_text)
        if not match:
            fail(f"the patched synthesis has no register {register}")
        lines.append(f"eco_flop {{{match.group(1)}}} {{{neighbour}}} {key(data)} {key(output)}")

    # Sinks
    for register, source in drives:
        lines.append(f"eco_drive_d {{{register}}} {key(source)}")
    for register, source in replaces:
        lines.append(f"eco_replace_qn {{{register}}} {key(source)}")
    # A found net whose loads move must be the function itself, not its complement
    for name, source in moves:
        roots = found.get(name, {}).get("roots", [])
        plain = sorted(n for n, p in roots if p == 0)
        if not plain:
            fail(f"no net computes {name} in its own polarity")
        lines.append(f"eco_move_loads {{{plain[0]}}} {key(source)}")

    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"wrap patch: {len(cells)} mapped cells, {len(taps)} taps and inverters, {len(flops)} registers "
          f"({len(cells) + len(taps) + len(flops)} instances) in {args.out}")


if __name__ == "__main__":
    main()
