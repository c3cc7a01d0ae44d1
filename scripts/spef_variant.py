"""A SPEF with its capacitance unit changed, its port nets taken out, or the port nets of another SPEF put in."""

import argparse
import re
import sys


def split(text):
    head, rest = text.split("*NAME_MAP", 1)
    names, rest = rest.split("\n*PORTS", 1) if "\n*PORTS" in rest else rest.split("\n*D_NET", 1)
    name_map = dict(re.findall(r"^\*(\d+) (\S+)$", names, re.M))
    body_start = text.index("\n*D_NET")
    nets = re.findall(r"^(\*D_NET (\S+) \S+\n.*?^\*END\n)", text[body_start + 1:], re.M | re.S)
    return head, name_map, text[:body_start + 1], nets


def is_port_net(block):
    return re.search(r"^\*P ", block, re.M) is not None


def renamed(block, source_map, target_map, next_index):
    """The block with every mapped name of the source put into the target's map"""
    by_name = {name: index for index, name in target_map.items()}

    def swap(match):
        name = source_map[match.group(1)]
        if name not in by_name:
            index = str(next_index[0])
            next_index[0] += 1
            target_map[index] = name
            by_name[name] = index
        return "*" + by_name[name]

    return re.sub(r"\*(\d+)(?=[:\s])", swap, block)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--c-unit", help="value of the *C_UNIT line, in PF")
    parser.add_argument("--drop-port-nets", action="store_true")
    parser.add_argument("--port-nets-from", help="SPEF whose port nets are added")
    args = parser.parse_args()

    with open(args.spef) as stream:
        text = stream.read()
    head, name_map, front, nets = split(text)
    kept = [block for block, _ in nets if not (args.drop_port_nets and is_port_net(block))]

    if args.port_nets_from:
        with open(args.port_nets_from) as stream:
            _, other_map, _, other_nets = split(stream.read())
        present = {name_map.get(name[1:], name) for _, name in nets}
        next_index = [max(int(index) for index in name_map) + 1]
        added = 0
        for block, name in other_nets:
            if not is_port_net(block) or other_map.get(name[1:], name) in present:
                continue
            kept.append(renamed(block, other_map, name_map, next_index))
            added += 1
        print(f"{added} port nets added", file=sys.stderr)

    if args.c_unit:
        front, count = re.subn(r"^\*C_UNIT \S+ PF$", f"*C_UNIT {args.c_unit} PF", front, flags=re.M)
        if count != 1:
            sys.exit("no single *C_UNIT line")

    names_start = front.index("*NAME_MAP")
    names_end = front.index("\n*PORTS") if "\n*PORTS" in front else len(front) - 1
    names = "*NAME_MAP\n" + "".join(f"*{index} {name}\n" for index, name in sorted(name_map.items(), key=lambda item: int(item[0]))) + "\n"
    front = front[:names_start] + names + front[names_end + 1:]
    with open(args.out, "w") as stream:
        stream.write(front)
        stream.write("\n".join(kept))
    print(f"{len(kept)} nets written to {args.out}", file=sys.stderr)


if __name__ == "__main__":
    main()
