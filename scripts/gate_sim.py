#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
MACRO_MODELS = sorted((ROOT / "rtl" / "models").glob("*.v"))
CHAIN_CLOCK = {chain: "core_clk" for chain in range(15)} | {15: "csr_clk"}
SYNCHRONIZERS = ("u_core_reset.", "u_csr_reset.")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
TIME_LIMIT = 900                         # seconds for one compile or run


class Failure(Exception):
    pass


def finish(failures):
    print("FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\.", ".")


def escaped(name):
    return "\\" + name + " "


# NETLIST
statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
connection = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")
alias = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;", re.MULTILINE)


def read_netlist(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Failure(f"netlist: cannot read {path}: {error.strerror}")
    if not re.search(r"^module vlt\b", text, re.MULTILINE):
        raise Failure(f"netlist: {path} holds no module vlt")
    instances = {}
    for match in statement.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in connection.findall(body)}
        instances[plain(name)] = {"master": master, "pins": pins, "span": match.span(3)}
    if not instances:
        raise Failure(f"netlist: no cell instance found in {path}")
    written = len(re.findall(r"^\s*SDFH\w*\s", text, re.MULTILINE))
    parsed = sum(cell["master"].startswith("SDFH") for cell in instances.values())
    if written != parsed:
        raise Failure(f"netlist: {written} SDFH instances written, {parsed} parsed")
    return text, instances


# CHAIN FILE
def read_chains(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"chain file: cannot read {path}: {error.strerror}")
    chains = {}
    current = None
    for number, line in enumerate(lines, 1):
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
        member = re.fullmatch(r"  (\S+)", line)
        if header:
            chain = int(header.group(1))
            if chain in chains:
                raise Failure(f"chain file: line {number}: chain {chain} listed twice")
            current = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
            chains[chain] = current
        elif member and current is not None:
            current["flops"].append(plain(member.group(1)))
        elif line.strip():
            raise Failure(f"chain file: line {number} not understood: {line!r}")
    if not chains:
        raise Failure(f"chain file: {path} lists no chain")
    return chains


def check_chains(chains, instances):
    errors = []
    if sorted(chains) != sorted(CHAIN_CLOCK):
        errors.append(f"chains listed {sorted(chains)}, expected 0 to 15")
    for chain, entry in sorted(chains.items()):
        if len(entry["flops"]) != entry["length"]:
            errors.append(f"chain {chain}: header says {entry['length']} flops, {len(entry['flops'])} listed")
        if len(entry["flops"]) < 2:
            errors.append(f"chain {chain}: {len(entry['flops'])} flops")
        if chain in CHAIN_CLOCK and entry["clock"] != CHAIN_CLOCK[chain]:
            errors.append(f"chain {chain}: on {entry['clock']}, must be on {CHAIN_CLOCK[chain]}")
        for flop in entry["flops"]:
            if flop.startswith(SYNCHRONIZERS):
                errors.append(f"chain {chain}: reset synchronizer flop {flop}")
            elif flop not in instances:
                errors.append(f"chain {chain}: {flop} is not in the netlist")
            elif not instances[flop]["master"].startswith("SDFH"):
                errors.append(f"chain {chain}: {flop} is a {instances[flop]['master']}, no SDFH")
    core = [len(chains[chain]["flops"]) for chain in range(15) if chain in chains]
    if core and max(core) - min(core) > 1:
        errors.append(f"core_clk chains from {min(core)} to {max(core)} flops, more than 1 apart")
    places = {}
    for chain, entry in chains.items():
        for flop in entry["flops"]:
            places.setdefault(flop, []).append(chain)
    for flop, where in sorted(places.items()):
        if len(where) > 1:
            errors.append(f"{flop} listed {len(where)} times, in chains {sorted(where)}")
    scan_flops = [name for name, cell in instances.items() if cell["master"].startswith("SDFH")]
    missing = sorted(name for name in scan_flops if name not in places)
    for flop in missing[:10]:
        errors.append(f"scan flop {flop} is on no chain")
    if len(missing) > 10:
        errors.append(f"{len(missing) - 10} more scan flops are on no chain")
    return errors, len(scan_flops)


def write_probe(chains, path):
    longest = max(len(entry["flops"]) for entry in chains.values())
    lines = [f"localparam int LONGEST = {longest};", ""]
    lines.append("function automatic int chain_length(int chain);")
    lines.append("  case (chain)")
    for chain, entry in sorted(chains.items()):
        lines.append(f"    {chain}: chain_length = {len(entry['flops'])};")
    lines += ["    default: chain_length = 0;", "  endcase", "endfunction", ""]
    lines.append("function automatic logic chain_on_csr(int chain);")
    lines.append("  case (chain)")
    for chain, entry in sorted(chains.items()):
        lines.append(f"    {chain}: chain_on_csr = 1'b{int(entry['clock'] == 'csr_clk')};")
    lines += ["    default: chain_on_csr = 1'b0;", "  endcase", "endfunction", ""]
    for chain, entry in sorted(chains.items()):
        probes = [f"  dut.{escaped(flop)}.QN" for flop in reversed(entry["flops"])]
        lines.append(f"wire [LONGEST-1:0] chain_probe_{chain} = {{")
        lines.append(",\n".join(probes))
        lines += ["};", ""]
    lines.append("function automatic logic [LONGEST-1:0] chain_state(int chain);")
    lines.append("  case (chain)")
    for chain in sorted(chains):
        lines.append(f"    {chain}: chain_state = chain_probe_{chain};")
    lines += ["    default: chain_state = '0;", "  endcase", "endfunction", ""]
    path.write_text("\n".join(lines))


# SIMULATION
def run(command, log, label):
    start = time.monotonic()
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        raise Failure(f"{label}: stopped after {TIME_LIMIT} s, see {log}")
    except OSError as error:
        raise Failure(f"{label}: {command[0]} cannot run: {error.strerror}")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text().splitlines()[-10:]
        raise Failure(f"{label}: exit code {result.returncode}, see {log}\n" + "\n".join(tail))
    return seconds


def compile_bench(top, bench, netlist, models, work):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not installed")
    for source in [bench, netlist, models, *MACRO_MODELS]:
        if not pathlib.Path(source).is_file():
            raise Failure(f"missing input {source}")
    if len(MACRO_MODELS) != 3:
        raise Failure(f"expected three macro models in rtl/models, found {len(MACRO_MODELS)}")
    binary = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-s", top, "-I", str(work), "-o", str(binary),
               str(bench), str(netlist), str(models), *map(str, MACRO_MODELS)]
    seconds = run(command, work / "compile.log", "compile")
    return binary, seconds


def scan(arguments):
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        _, instances = read_netlist(arguments.netlist)
        chains = read_chains(arguments.chains)
    except Failure as failure:
        print(f"scan-sim: {failure}")
        finish(True)

    errors, scan_flops = check_chains(chains, instances)
    listed = sum(len(entry["flops"]) for entry in chains.values())
    print(f"scan-sim: {scan_flops} SDFH flops in the netlist, {listed} on {len(chains)} chains")
    for error in errors:
        print(f"scan-sim: chain file: {error}")
    failures += errors

    results = {}
    if errors:
        print("scan-sim: simulation not run, because the chain file failed its checks")
    else:
        try:
            write_probe(chains, work / "scan_chains.svh")
            binary, compile_seconds = compile_bench("vlt_scan_tb", ROOT / "tb/gate/vlt_scan_tb.sv",
                                                    arguments.netlist, arguments.models, work)
            run_seconds = run(["vvp", "-n", str(binary)], work / "scan.log", "simulation")
            print(f"scan-sim: compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
            results = read_scan_log(work / "scan.log", chains)
        except Failure as failure:
            print(f"scan-sim: {failure}")
            failures.append(str(failure))

    for chain, entry in sorted(chains.items()):
        line = f"chain {chain:2d}  {entry['clock']:<8} {len(entry['flops']):5d} flops"
        if chain not in results:
            print(f"{line}  not simulated  FAIL")
            failures.append(f"chain {chain} not simulated")
            continue
        result = results[chain]
        verdict = "PASS"
        if (result["state_errors"] or result["scan_out_errors"] or result["unknown"]
                or result["cycles"] <= len(entry["flops"])):
            verdict = "FAIL"
            failures.append(f"chain {chain}")
        first = f" from cycle {result['first_error']}" if result["state_errors"] else ""
        print(f"{line}  {result['cycles']:5d} cycles  state errors {result['state_errors']}{first}"
              f"  scan_out errors {result['scan_out_errors']}  unknown at end {result['unknown']}  {verdict}")
    finish(failures)


def read_scan_log(log, chains):
    results = {}
    done = False
    for line in log.read_text().splitlines():
        if line.startswith("MISMATCH"):
            fields = line.split()
            chain, position = int(fields[2]), int(fields[6])
            flop = chains[chain]["flops"][position] if position < len(chains[chain]["flops"]) else "?"
            print(f"scan-sim: chain {chain} cycle {fields[4]} position {position} ({flop}): "
                  f"expected {fields[8]}, found {fields[10]}")
        elif line.startswith("SCAN_OUT"):
            fields = line.split()
            print(f"scan-sim: scan_out[{fields[2]}] cycle {fields[4]}: expected {fields[6]}, found {fields[8]}")
        elif line.startswith("CHAIN"):
            fields = line.split()
            values = dict(zip(fields[2::2], fields[3::2]))
            chain = int(fields[1])
            if int(values["length"]) != len(chains[chain]["flops"]):
                raise Failure(f"simulation: chain {chain} simulated with {values['length']} flops")
            results[chain] = {
                "cycles": int(values["cycles"]),
                "state_errors": int(values["state_errors"]),
                "first_error": int(values["first_error"]),
                "scan_out_errors": int(values["scan_out_errors"]),
                "unknown": int(values["unknown_at_end"]),
            }
        elif line == "DONE":
            done = True
    if not done or len(results) != len(chains):
        raise Failure(f"simulation: the testbench did not finish, see {log}")
    return results


def reset(arguments):
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        read_netlist(arguments.netlist)
        binary, compile_seconds = compile_bench("vlt_reset_tb", ROOT / "tb/gate/vlt_reset_tb.sv",
                                                arguments.netlist, arguments.models, work)
        print(f"reset-sim: compile {compile_seconds:.0f} s")
    except Failure as failure:
        print(f"reset-sim: {failure}")
        finish(True)

    for sequence in ("both", "csr"):
        log = work / f"reset_{sequence}.log"
        try:
            seconds = run(["vvp", "-n", str(binary), f"+sequence={sequence}"], log, f"sequence {sequence}")
        except Failure as failure:
            print(f"reset-sim: {failure}")
            failures.append(str(failure))
            continue
        outputs = []
        done = False
        for line in log.read_text().splitlines():
            if line.startswith(("EVENT", "UNKNOWN")):
                print(f"reset-sim: {sequence}: {line.lower()}")
            elif line.startswith("OUTPUT"):
                fields = line.split()
                outputs.append((fields[1], dict(zip(fields[2::2], fields[3::2]))))
            elif line == f"DONE {sequence}":
                done = True
        if not done or not outputs:
            print(f"reset-sim: {sequence}: the testbench did not finish, see {log}")
            failures.append(sequence)
            continue
        print(f"reset-sim: {sequence}: simulation {seconds:.0f} s")
        for name, values in outputs:
            unknown = int(values["unknown"])
            verdict = "FAIL" if unknown or int(values["samples"]) == 0 else "PASS"
            if verdict == "FAIL":
                failures.append(f"{sequence} {name}")
            rise = f"rose at cycle {values['last_rise']}" if values["last_rise"] != "-1" else "never high"
            print(f"{sequence:<5} {name:<12} {values['samples']:>4} samples  {unknown:>4} unknown"
                  f"  {rise:<18}  final {values['final']}  {verdict}")
    finish(failures)


# NEGATIVE CASES
def faulty_chains(arguments):
    chains = read_chains(arguments.chains)
    for chain in (arguments.swap, arguments.replace, arguments.move):
        if chain is not None and chain not in chains:
            raise Failure(f"chain {chain} is not in {arguments.chains}")
    if arguments.swap is not None:
        flops = chains[arguments.swap]["flops"]
        position = arguments.position
        if position + 1 >= len(flops):
            raise Failure(f"chain {arguments.swap} has only {len(flops)} flops")
        flops[position], flops[position + 1] = flops[position + 1], flops[position]
        print(f"chain {arguments.swap}: {flops[position + 1]} and {flops[position]} swapped at positions "
              f"{position} and {position + 1}")
    if arguments.replace is not None:
        flops = chains[arguments.replace]["flops"]
        print(f"chain {arguments.replace}: {flops[-1]} replaced by {arguments.flop}")
        flops[-1] = arguments.flop
    if arguments.move is not None:
        if arguments.move + 1 not in chains:
            raise Failure(f"chain {arguments.move} has no next chain")
        flop = chains[arguments.move]["flops"].pop()
        chains[arguments.move]["length"] -= 1
        chains[arguments.move + 1]["flops"].append(flop)
        chains[arguments.move + 1]["length"] += 1
        print(f"chain {arguments.move}: last flop {flop} moved to the end of chain {arguments.move + 1}")
    with open(arguments.output, "w") as file:
        for chain, entry in sorted(chains.items()):
            file.write(f"chain {chain} {entry['clock']} {entry['length']}\n")
            for flop in entry["flops"]:
                file.write("  " + flop.replace("[", "\\[").replace("]", "\\]") + "\n")


def faulty_netlist(arguments):
    text, instances = read_netlist(arguments.netlist)
    drivers = {}
    for name, cell in instances.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    aliases = {plain(target): plain(source) for target, source in alias.findall(text)}
    net = arguments.port
    path = []
    while True:
        net = aliases.get(net, net)
        if net not in drivers:
            raise Failure(f"no cell drives {net} on the way back from {arguments.port}")
        name = drivers[net]
        master = instances[name]["master"]
        path.append(f"{name} ({master})")
        if master.startswith(("SDFH", "DFF")):
            break
        if not master.startswith(("BUF", "HB", "INV", "CKINV")) or len(path) > 16:
            raise Failure(f"{arguments.port} is driven through {master} before any flop: {' <- '.join(path)}")
        net = instances[name]["pins"]["A"]
    start, end = instances[name]["span"]
    body, count = re.subn(r"\.D\s*\([^()]*\)", ".D()", text[start:end])
    if count != 1:
        raise Failure(f"{name} has {count} D connections")
    pathlib.Path(arguments.output).write_text(text[:start] + body + text[end:])
    print(f"D input of {name} left open, which drives {arguments.port}: {' <- '.join(path)}")


parser = argparse.ArgumentParser(description="Gate-level scan shift and four-state reset simulations of vlt.")
subcommands = parser.add_subparsers(dest="command", required=True)
command = subcommands.add_parser("scan", help="shift a pattern through every chain of the chain file")
command.add_argument("--netlist", required=True)
command.add_argument("--chains", required=True)
command.add_argument("--models", required=True)
command.add_argument("--work", required=True)
command = subcommands.add_parser("reset", help="check the control outputs after reset from an unknown state")
command.add_argument("--netlist", required=True)
command.add_argument("--models", required=True)
command.add_argument("--work", required=True)
command = subcommands.add_parser("faulty-chains", help="write a chain file with one fault")
command.add_argument("--chains", required=True)
command.add_argument("--swap", type=int, metavar="CHAIN", help="swap two neighbouring flops of CHAIN")
command.add_argument("--position", type=int, default=100, help="the first of the two swapped flops")
command.add_argument("--replace", type=int, metavar="CHAIN", help="replace the last flop of CHAIN by --flop")
command.add_argument("--flop", default="u_csr_reset.sync_q[1]_reg")
command.add_argument("--move", type=int, metavar="CHAIN", help="move the last flop of CHAIN to the next chain")
command.add_argument("--output", required=True)
command = subcommands.add_parser("faulty-netlist", help="write a netlist with the D input of an output's flop left open")
command.add_argument("--netlist", required=True)
command.add_argument("--port", default="out_valid")
command.add_argument("--output", required=True)
arguments = parser.parse_args()

try:
    actions = {"scan": scan, "reset": reset, "faulty-chains": faulty_chains, "faulty-netlist": faulty_netlist}
    actions[arguments.command](arguments)
except Failure as failure:
    print(f"gate_sim: {failure}")
    sys.exit(1)
