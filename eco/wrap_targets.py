#!/usr/bin/env python3
# Generator of eco/wrap_targets.json, the functions whose nets the wraparound patch reads
#
# Each target is a Python expression on words of register outputs (see eco/net_finder.py).
# Run: python3 eco/wrap_targets.py > eco/wrap_targets.json
import json

SLICE0 = "g_slice[0].u_slice"


def q(name):
    return f"Q('{name}')"


def select(words, index):
    return f"select([{', '.join(words)}], [{', '.join(index)}])"




# The compares of route_decode, evaluated sample by sample
HELPERS = '''
def decoder(term, d, header, coord, size):
    result = 0
    for i in range(WIDTH):
        h = sum(((header[k] >> i) & 1) << k for k in range(16))
        c = [sum(((coord[4 * e + k] >> i) & 1) << k for k in range(4)) for e in range(3)]
        s = [sum(((size[4 * e + k] >> i) & 1) << k for k in range(4)) for e in range(3)]
        lookahead = h >> 13
        dimension = lookahead >> 1
        minus = lookahead & 1
        eject = dimension == 3
        hop = dimension if dimension < 3 else 2
        crossing = c[hop] == 0 if minus else c[hop] == s[hop]
        if minus:
            moved = s[hop] if crossing else (c[hop] - 1) & 15
        else:
            moved = 0 if crossing else (c[hop] + 1) & 15
        node = moved if (not eject and dimension == d) else c[d]
        destination = (h >> (4 * d)) & 15
        if term == "differs":
            hit = destination != node
        elif term == "below":
            hit = destination < node
        else:
            raise ValueError(term)
        if hit:
            result |= 1 << i
    return result


def lookahead_minus(header, coord, size):
    result = 0
    for i in range(WIDTH):
        h = sum(((header[k] >> i) & 1) << k for k in range(16))
        c = [sum(((coord[4 * e + k] >> i) & 1) << k for k in range(4)) for e in range(3)]
        s = [sum(((size[4 * e + k] >> i) & 1) << k for k in range(4)) for e in range(3)]
        lookahead = h >> 13
        dimension = lookahead >> 1
        minus = lookahead & 1
        if dimension == 3:
            bit = minus
        else:
            crossing = c[dimension] == 0 if minus else c[dimension] == s[dimension]
            if minus:
                moved = s[dimension] if crossing else (c[dimension] - 1) & 15
            else:
                moved = 0 if crossing else (c[dimension] + 1) & 15
            bit = (h >> 12) & 1
            for d in range(3):
                node = moved if dimension == d else c[d]
                destination = (h >> (4 * d)) & 15
                if destination != node:
                    size_d = s[d] + 1
                    distance = (destination - node) & 31 if destination >= node else (destination - node + size_d) & 31
                    bit = 0 if (distance << 1) & 63 <= size_d else 1
                    break
        if bit:
            result |= 1 << i
    return result

'''


def main():
    targets = {"__helpers__": HELPERS}

    # Valid heads of the two decoders
    packet_open = [q(f"u_rx.packet_open[{v}]") for v in range(8)]
    d_vc = [q(f"u_rx.d_vc[{i}]") for i in range(3)]
    full = [" & ".join([q(f"u_rx.occupancy[{6 * v + 5}]"), q(f"u_rx.occupancy[{6 * v + 4}]")]
                       + [f"~{q(f'u_rx.occupancy[{6 * v + k}]')}" for k in (3, 2, 1, 0)]) for v in range(8)]
    targets["rewrite_valid"] = (f"{q('u_rx.pin_valid')} & {q('u_rx.ready_seen')} & {q('u_rx.d_head')} & "
                                f"{q('u_buffer.cfg_enable')} & ~{select(packet_open, d_vc)} & "
                                f"~{select(['(' + f + ')' for f in full], d_vc)}")
    targets["raw_valid"] = q(f"{SLICE0}.raw_valid")

    # Compares of the decoder in D (header in slice 0's input register) and of the raw decoder
    # The raw decoder reads the header of a raw head that landed in the cycle before, and
    # routing copies that slice 0 holds two cycles behind the column's.
    coord = "[" + ", ".join(q(f"u_buffer.route_coord[{k}]") for k in range(12)) + "]"
    size = "[" + ", ".join(q(f"u_buffer.route_size_m1[{k}]") for k in range(12)) + "]"
    raw_coord = "[" + ", ".join(q(f"{SLICE0}.g_raw.decode_coord[{k}]") for k in range(12)) + "]"
    raw_size = "[" + ", ".join(q(f"{SLICE0}.g_raw.decode_size_m1[{k}]") for k in range(12)) + "]"
    d_header = "[" + ", ".join(q(f"{SLICE0}.in_data[{k}]") for k in range(16)) + "]"
    raw_header = "[" + ", ".join(q(f"{SLICE0}.g_raw.header[{k}]") for k in range(16)) + "]"
    # The patch reads the raw decoder's compares only while a raw head is pending, and
    # synthesis may have folded one into that term, so they are matched where it is set.
    for prefix, header, copies in (("d", d_header, (coord, size)), ("raw", raw_header, (raw_coord, raw_size))):
        for term in ("differs", "below"):
            for d in range(3):
                expression = f"decoder('{term}', {d}, {header}, {copies[0]}, {copies[1]})"
                if prefix == "raw":
                    expression = {"expr": expression, "care": targets["raw_valid"]}
                targets[f"{prefix}_{term}_{d}"] = expression

    # The raw decoder's direction bit, which the patch takes over
    targets["raw_direction"] = f"lookahead_minus({raw_header}, {raw_coord}, {raw_size})"

    # Read ports of the rings: the lookahead, head bit and raw mark at each VC's read slot
    # Synthesis merges the last level of some VCs' selects into the refill select, so the
    # finder also looks for the halves below and above entry 32, and the patch takes the
    # whole select where it exists and else both halves. These targets are optional.
    optional = []
    for v in range(8):
        index = [q(f"u_buffer.read_slot[{6 * v + k}]") for k in range(6)]
        fields = [(f"port_at_read_{v}_{b}", lambda e, b=b: q(f"u_buffer.slot_port[{(v * 48 + e) * 3 + b}]")) for b in range(3)]
        fields.append((f"head_at_read_{v}", lambda e: q(f"u_buffer.slot_head[{v * 48 + e}]")))
        fields.append((f"raw_at_read_{v}", lambda e: q(f"u_buffer.slot_raw[{v * 48 + e}]")))
        for name, register in fields:
            targets[name] = select([register(e) for e in range(48)], index)
            targets[name + "_lo"] = f"{select([register(e) for e in range(32)], index[:5])} & ~{index[5]}"
            targets[name + "_hi"] = (f"{select([register(e) for e in range(32, 48)], index[:4])} & "
                                     f"{index[5]} & ~{index[4]}")
            optional += [name, name + "_lo", name + "_hi"]
    targets["__optional__"] = optional
    # The one-hot refill pick of each VC, which in_flight registers: its D net outside a reset
    for v in range(1, 8):
        targets[f"refill_pick_{v}"] = {"expr": f"D('u_buffer.in_flight[{v}]')", "care": "~Q('rst_buffer')"}
    print(json.dumps(targets, indent=1))


if __name__ == "__main__":
    main()
