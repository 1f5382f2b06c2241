import argparse
import json
import os
import shutil
import string
import subprocess
import sys
import time

from remove_ports import remove_ports

TEMPLATE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "job.yaml")


def quoted(items):
    return ", ".join("'%s'" % item for item in items)


def fail(message, code):
    print("equiv: FAIL %s" % message)
    sys.exit(code)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--equiv", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, nargs="+")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--several-clocks", action="store_true")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    # With a reset, both designs are compared from that reset held for the
    # given clock ticks (mode reset) instead of each power-up of the netlist
    # (mode replace): for designs whose registers differ in what they hold.
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=2)
    args = parser.parse_args()

    # WORK FOLDER
    # The checker refuses paths through a symbolic link and inputs in its own
    # folder, so every path is resolved and the inputs go to in/ below it.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    for path in [args.netlist, args.stages] + args.rtl + args.lib:
        if not os.path.exists(path):
            fail("missing input %s" % path, 5)

    # REFERENCE
    reference = os.path.join(inputs, "reference.v")
    command = [args.synth, "ref", "--top", args.top, "-o", reference,
               "--findings", os.path.join(inputs, "reference.findings")]
    for library in args.lib:
        command += ["--lib", os.path.realpath(library)]
    for module in args.blackbox:
        command += ["--blackbox", module]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += args.rtl
    with open(os.path.join(work, "reference.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT):
            fail("reference not written, see %s/reference.log" % work, 4)
    with open(os.path.join(inputs, "reference.findings")) as findings:
        if any(line.startswith("stop ") for line in findings):
            fail("reference stopped, see %s/in/reference.findings" % work, 4)

    # NETLIST AND HINTS
    with open(args.netlist) as source:
        netlist = source.read()
    if args.remove_port:
        netlist = remove_ports(netlist, args.remove_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as target:
        target.write(netlist)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # JOB
    options = []
    if args.constant:
        options.append("constants: {%s}" % ", ".join(c.replace("=", ": ") for c in args.constant))
    if args.several_clocks:
        options.append("control_rule: off")
    if args.reset:
        options.append("reset: {%s}" % ", ".join(r.replace("=", ": ") for r in args.reset))
        options.append("reset_cycles: %d" % args.reset_cycles)
    with open(TEMPLATE) as template:
        job = string.Template(template.read()).substitute(
            top=args.top, mode="reset" if args.reset else "replace", libraries=quoted(os.path.realpath(lib) for lib in args.lib),
            clocks=quoted(args.clock), options="\n".join(options), wall=args.wall,
            threads=args.threads)
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write(job)

    # PROOF
    # The outer time-out only catches a checker that overruns its own budget.
    start = time.time()
    with open(os.path.join(work, "eqcheck.out"), "w") as log:
        try:
            code = subprocess.call([args.equiv, "--config", "job.yaml"], cwd=work, stdout=log,
                                   stderr=subprocess.STDOUT, timeout=args.wall + 300)
        except subprocess.TimeoutExpired:
            fail("%s overran %d s" % (args.top, args.wall + 300), 2)
    seconds = time.time() - start

    verdict = ""
    report = {}
    if os.path.exists(os.path.join(work, "report.json")):
        with open(os.path.join(work, "report.json")) as source:
            report = json.load(source)
        verdict = "%s (exit %s): %s" % (report.get("verdict"), report.get("exit_code"),
                                        report.get("why") or report.get("claim"))
    print("equiv: %s, %.0f s: %s" % (args.top, seconds, verdict or "no report"))
    print("equiv: log %s/eqcheck.log" % work)
    if code:
        fail("%s not proved, checker exit %d" % (args.top, code), code)
    if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
        fail("%s: the checker exited 0 without a proof in its report" % args.top, 5)
    print("equiv: PASS %s" % args.top)


if __name__ == "__main__":
    main()
