#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="A routed DEF with one pin's diode moved from the pin's net to "
                                                 "its port buffer's output net.")
    parser.add_argument("def_file")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    pin_net = pins and re.search(rf"^\s*- {re.escape(args.pin)} \+ NET (\S+)", pins.group(1), re.M)
    if not nets or not pin_net:
        sys.exit(f"no NETS section or no pin {args.pin} in {args.def_file}")
    diode = "( pin_diode_" + re.sub(r"[][]", "_", args.pin) + " A )"

    records = nets.group(1).split(";\n")
    starts = [record.split(None, 2)[1] if record.strip() else "" for record in records]
    if pin_net.group(1) not in starts:
        sys.exit(f"no net {pin_net.group(1)} in NETS")
    own = starts.index(pin_net.group(1))
    if diode not in records[own]:
        sys.exit(f"{diode} is not on the net of {args.pin}")
    buffers = [inst for inst, term in re.findall(r"\( (\S+) (\S+) \)", records[own].split(" + ")[0])
               if inst != "PIN" and term == "A" and not inst.startswith("pin_diode_")]
    if len(buffers) != 1:
        sys.exit(f"the net of {args.pin} holds {len(buffers)} cell inputs besides the diode")
    output = f"( {buffers[0]} X )"
    behind = [index for index, record in enumerate(records) if output in record.split(" + ")[0]]
    if len(behind) != 1:
        sys.exit(f"{output} is on {len(behind)} nets")

    records[own] = records[own].replace(" " + diode, "", 1)
    records[behind[0]] = records[behind[0]].replace(output, f"{output} {diode}", 1)
    with open(args.out, "w") as out:
        out.write(text[:nets.start(1)] + ";\n".join(records) + text[nets.end(1):])
    print(f"{diode} moved from net {pin_net.group(1)} to the net behind {buffers[0]}")


if __name__ == "__main__":
    main()
