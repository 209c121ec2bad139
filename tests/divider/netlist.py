#!/usr/bin/env python3
"""Divider signals of the final netlists for the netlist bench, and the netlist faults it must catch."""

import argparse
import re
import sys
from pathlib import Path

PARTITIONS = 4


def module_body(text, name, path):
    match = re.search(rf"^module {name}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"{path}: no module {name}")
    return match


def instance(body, prefix, path):
    """Cell and connections of the one instance whose name starts with prefix."""
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    found = [match for match in pattern.finditer(body) if match.group(2).lstrip("\\").startswith(prefix)]
    if len(found) != 1:
        sys.exit(f"{path}: {len(found)} instances named {prefix}*, not one")
    return found[0]


def pin_net(connections, pin):
    match = re.search(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections)
    return match.group(1).strip() if match else None


def reference(name):
    """A netlist name as it stands in a hierarchical reference: an escaped
    name ends at white space."""
    return name + " " if name.startswith("\\") else name


def flop_value(scope, body, prefix, path):
    """The stored bit of a flop, from its inverted or true output."""
    match = instance(body, prefix, path)
    name = reference(match.group(2))
    if pin_net(match.group(3), "QN"):
        return f"~{scope}.{name}.QN"
    if pin_net(match.group(3), "Q"):
        return f"{scope}.{name}.Q"
    sys.exit(f"{path}: {match.group(2)} has no Q or QN")


def clock_net(scope, body, mux, path):
    net = pin_net(instance(body, mux, path).group(3), "Y")
    if not net:
        sys.exit(f"{path}: {mux} drives nothing")
    return f"{scope}.{reference(net)}"


def signals(arguments):
    top_text = Path(arguments.top).read_text()
    partition_text = Path(arguments.partition).read_text()
    top = module_body(top_text, "pimc_top", arguments.top).group(0)
    partition = module_body(partition_text, "pimc_branch", arguments.partition).group(0)
    branches = sorted(int(number) for number in re.findall(r"^\s*pimc_branch\s+u_branch_(\d+)\b", top, re.M))
    if branches != list(range(PARTITIONS)):
        sys.exit(f"{arguments.top}: partitions u_branch_{branches}, not u_branch_0 to u_branch_{PARTITIONS - 1}")

    lines = [f"// divider signals of {arguments.top} and {arguments.partition}, written by tests/divider/netlist.py"]
    lines.append(f"assign top_div2 = {clock_net('dut', top, 'u_clock.u_divider.u_div2_mux.u_cell', arguments.top)};")
    lines.append(f"assign top_div4 = {clock_net('dut', top, 'u_clock.u_divider.u_div4_mux.u_cell', arguments.top)};")
    for bit in (0, 1):
        lines.append(f"assign top_phase[{bit}] = {flop_value('dut', top, f'u_clock.u_phase.phase[{bit}]$', arguments.top)};")
    lines.append(f"assign top_step = {flop_value('dut', top, 'u_clock.u_phase.step$', arguments.top)};")
    lines.append(f"assign top_rst = {flop_value('dut', top, 'u_clock.u_reset_ctrl.rst$', arguments.top)};")

    # The divider loads on each edge of the distributed reset, as the
    # reset control sees it: its input register against its last value.
    reset_in = flop_value("dut", top, "u_clock.rst_pipe_n[1]$", arguments.top)
    reset_last = flop_value("dut", top, "u_clock.u_reset_ctrl.rst_in_last_n$", arguments.top)
    lines.append(f"assign divider_load = ({reset_in}) != ({reset_last});")
    lines.append(f"assign divider_align = {flop_value('dut', top, 'u_clock.align_pipe[1]$', arguments.top)};")

    for branch in branches:
        scope = f"dut.u_branch_{branch}"
        lines.append(f"assign branch_div2[{branch}] = {clock_net(scope, partition, 'u_divider.u_div2_mux.u_cell', arguments.partition)};")
        lines.append(f"assign branch_div4[{branch}] = {clock_net(scope, partition, 'u_divider.u_div4_mux.u_cell', arguments.partition)};")
        for bit in (0, 1):
            value = flop_value(scope, partition, f"u_phase.phase[{bit}]$", arguments.partition)
            lines.append(f"assign branch_phase[{branch}][{bit}] = {value};")
        lines.append(f"assign branch_rst[{branch}] = {flop_value(scope, partition, 'u_reset_ctrl.rst$', arguments.partition)};")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{len(lines) - 1} divider signals written to {arguments.out}")


def cut_sync(top, partition):
    """Partition u_branch_2 loses its sync input, so it never realigns."""
    body = module_body(top, "pimc_top", "top netlist")
    match = re.search(r"^\s*pimc_branch\s+u_branch_2\s*\((.*?)\);", body.group(0), re.M | re.S)
    if not match:
        return None
    start = body.start() + match.start(1)
    connections, count = re.subn(r"\.sync_in\([^()]*\)", ".sync_in(1'b0)", match.group(1))
    if count != 1:
        return None
    return top[:start] + connections + top[start + len(match.group(1)):], partition


def invert_divider(netlist, flop):
    """The inverter behind a divider flop's QN becomes a buffer, so the divided
    clock leaves its mux inverted."""
    match = re.search(rf"^\s*\w+\s+\\{re.escape(flop)}\$\S*\s*\((.*?)\);", netlist, re.M | re.S)
    output = match and pin_net(match.group(1), "QN")
    if not output:
        return None
    inverter = re.compile(rf"^(\s*)INV(x\d+)_ASAP7_75t_(\w+)(\s+\S+\s*\(\s*\.A\({re.escape(output)}\s*\))", re.M)
    edited, count = inverter.subn(lambda found: f"{found.group(1)}BUFx2_ASAP7_75t_{found.group(3)}{found.group(4)}", netlist)
    return edited if count == 1 else None


def branch_div4_inverted(top, partition):
    edited = invert_divider(partition, "u_divider.div4_q")
    return edited and (top, edited)


def top_div2_inverted(top, partition):
    edited = invert_divider(top, "u_clock.u_divider.div2_q")
    return edited and (edited, partition)


FAULTS = {
    "branch_sync_cut": cut_sync,
    "branch_div4_inverted": branch_div4_inverted,
    "top_div2_inverted": top_div2_inverted,
}


def fault(arguments):
    top = Path(arguments.top).read_text()
    partition = Path(arguments.partition).read_text()
    edited = FAULTS[arguments.name](top, partition)
    if not edited:
        sys.exit(f"{arguments.name}: the edit did not apply")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "pimc_top.v").write_text(edited[0])
    (out / "pimc_branch.v").write_text(edited[1])
    print(f"{arguments.name}: netlists written to {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make_signals = commands.add_parser("signals")
    make_fault = commands.add_parser("fault")
    make_fault.add_argument("name", choices=sorted(FAULTS))
    for command in (make_signals, make_fault):
        command.add_argument("--top", required=True)
        command.add_argument("--partition", required=True)
        command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "signals":
        signals(arguments)
    else:
        fault(arguments)


if __name__ == "__main__":
    main()
