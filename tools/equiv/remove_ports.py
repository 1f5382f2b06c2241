import re
import sys


def remove_ports(text, ports):
    for port in ports:
        text, header = re.subn(r"([(,]\s*)\b%s\b\s*,\s*" % port, r"\1", text, count=1)
        if not header:
            text, header = re.subn(r",\s*\b%s\b(\s*\))" % port, r"\1", text, count=1)
        text, declaration = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % port, r"\1wire\2",
                                    text, count=1, flags=re.MULTILINE)
        if not header or not declaration:
            sys.exit("remove_ports.py: no output port %s" % port)
    return text


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST OUTPUT PORT...")
    with open(sys.argv[1]) as source:
        netlist = source.read()
    with open(sys.argv[2], "w") as target:
        target.write(remove_ports(netlist, sys.argv[3:]))
