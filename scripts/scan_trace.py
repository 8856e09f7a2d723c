"""Scan chain and shift group trace."""

import re

CLOCK_GATE = "sg13g2_slgcp_1"
BUFFER = "sg13g2_buf_"

# Cells that repeat their input, buffers and the scan links' delay cells
REPEATERS = (BUFFER, "sg13g2_dlygate")


def driver(net):
    """Return the instance terminal that drives a net, or None."""
    for iterm in net.getITerms() if net is not None else []:
        if iterm.isOutputSignal():
            return iterm
    return None


def repeated(net):
    """Return a net and the nets that buffers and delay cells repeat it onto."""
    nets = [net]
    for current in nets:
        for iterm in current.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(REPEATERS):
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None and output not in nets:
                    nets.append(output)
    return nets


def group_gates(block):
    """Return the group clock gates by instance name, with their groups.

    A group gate takes clk through buffers only. Gate g carries group[g] in its name, and the
    APB test-clock gate, which has no index, clocks with group 3.
    """
    clock_net = block.findBTerm("clk").getNet()
    gates = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != CLOCK_GATE:
            continue
        net = inst.findITerm("CLK").getNet()
        for _ in range(32):
            source = driver(net)
            if source is None or not source.getInst().getMaster().getName().startswith(BUFFER):
                break
            net = source.getInst().findITerm("A").getNet()
        if net != clock_net:
            continue
        match = re.search(r"group\\?\[(\d+)\\?\]", inst.getName())
        gates[inst.getName()] = int(match.group(1)) if match else 3
    return gates


def clock_group(inst, gates):
    """Return the group of a flop from its clock path in scan mode, or -1.

    Only buffers are followed, so an inverted clock gives -1.
    """
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        source = driver(net)
        if source is None:
            return -1
        gate = source.getInst()
        if gate.getName() in gates:
            return gates[gate.getName()]
        master = gate.getMaster().getName()
        # Follow the test side of the APB clock mux, which scan_mode selects
        if master.startswith("sg13g2_mux2_"):
            net = gate.findITerm("A1").getNet()
        elif "gcp_" in master:
            net = gate.findITerm("CLK").getNet()
        elif master.startswith(BUFFER):
            net = gate.findITerm("A").getNet()
        else:
            return -1
    return -1


def trace(block, index):
    """Return the flops from scan_in[index] to scan_out[index] in shift order.

    A chain that is open, forks, loops or misses its scan_out raises RuntimeError.
    """
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    end = block.findBTerm(f"scan_out[{index}]").getNet()
    flops = []
    seen = set()
    while True:
        place = flops[-1].getName() if flops else f"scan_in[{index}]"
        if net is None:
            raise RuntimeError(f"chain {index} is open after {place}")
        nets = repeated(net)
        if end in nets and flops:
            return flops
        loads = [iterm for each in nets for iterm in each.getITerms() if iterm.getMTerm().getName() == "SCD"]
        if len(loads) != 1:
            raise RuntimeError(f"chain {index} has {len(loads)} scan inputs after {place}")
        inst = loads[0].getInst()
        if inst.getName() in seen:
            raise RuntimeError(f"chain {index} loops at {inst.getName()}")
        seen.add(inst.getName())
        flops.append(inst)
        net = inst.findITerm("Q").getNet()
