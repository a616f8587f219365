# Checks a metal-only fix that uses spare flops, on the released database
# before routing. The stage's list is applied in memory. Each used spare flop
# must share its clock root and reset net with the flop that drives its D,
# take scan_en on SCE, and keep every net it joins within the fanout limit.
# Every scan flop that is not a tied-off spare must then lie on exactly one
# of the four chains, and the chains must stay within one flop of each other.
import os
import sys

import odb
from openroad import Design, Tech

FANOUT_LIMIT = 8
CHAINS = 4

tech = Tech()
design = Design(tech)
design.readDb(os.environ["FLOP_FIX_DB"])
block = design.getBlock()
report = open(os.environ["FLOP_FIX_REPORT"], "w")


def say(text):
    print(text)
    report.write(text + "\n")


def fail(message):
    say(f"FLOP FIX CHECK FAIL: {message}")
    sys.exit(1)


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def driver(net):
    for iterm in net.getITerms():
        if iterm.getMTerm().getIoType() == "OUTPUT":
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.getMTerm().getIoType() == "INPUT"]


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    return inputs[0] if len(inputs) == 1 else None


# The source of a net through buffers and inverters: a port, or the first
# other cell.
def source(net):
    for _ in range(64):
        iterm = driver(net)
        if iterm is None:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return f"port {ports[0]}" if ports else f"undriven net {net.getName()}"
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        upstream = single_input(inst)
        if upstream is None or not any(kind in master for kind in ("buf", "inv", "dlygate", "IOPad")):
            return f"cell {inst.getName()}"
        net = upstream.getNet()
    fail(f"no source found for {net.getName()}")


# fix list
used = []
created = {}
with open(os.environ["FLOP_FIX_LIST"]) as spare_list:
    for line in spare_list:
        words = line.split()
        if not words or words[0] not in ("use", "move"):
            continue
        if words[0] == "use":
            inst = block.findInst(words[1])
            if inst is None:
                fail(f"no spare {words[1]}")
            connections = words[6:]
        else:
            inst = block.findInst(db_name(words[1]))
            if inst is None:
                fail(f"no instance {words[1]}")
            connections = [f"{words[2]}={words[3]}"]
        # the spares and their tie nets are dont_touch
        inst.setDoNotTouch(False)
        for connection in connections:
            pin, name = connection.split("=", 1)
            iterm = inst.findITerm(pin)
            if iterm is None:
                fail(f"{inst.getName()} has no pin {pin}")
            net = block.findNet(db_name(name))
            if net is None:
                net = odb.dbNet_create(block, name)
                created[name] = net
            old = iterm.getNet()
            if old is not None:
                old.setDoNotTouch(False)
                iterm.disconnect()
                if driver(old) is not None and not old.getName().startswith("spare_") and not loads(old) \
                        and not old.getBTerms():
                    fail(f"{old.getName()} drives nothing once {inst.getName()}/{pin} leaves it")
            iterm.connect(net)
        if words[0] == "use" and inst.findITerm("SCD") is not None:
            used.append(inst)
if not used:
    fail("the list uses no spare flop")

# each used flop
scan_enable = block.findBTerm("scan_en")
for flop in used:
    name = flop.getName()
    nets = {pin: flop.findITerm(pin).getNet() for pin in ("CLK", "D", "RESET_B", "SCE", "SCD")}
    for pin, net in nets.items():
        if net is None or net.getName().startswith("spare_"):
            fail(f"{name}/{pin} is still tied or open")
        if len(loads(net)) > FANOUT_LIMIT:
            fail(f"{name}/{pin}: net {net.getName()} has {len(loads(net))} loads, over {FANOUT_LIMIT}")
    outputs = [iterm.getNet() for iterm in flop.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    if not outputs or not any(loads(net) for net in outputs):
        fail(f"{name} drives nothing")
    data = driver(nets["D"])
    if data is None or data.getInst().findITerm("CLK") is None:
        fail(f"{name}/D is not driven by a flop")
    partner = data.getInst()
    if source(nets["CLK"]) != source(partner.findITerm("CLK").getNet()):
        fail(f"{name}/CLK comes from {source(nets['CLK'])}, its data flop's from "
             f"{source(partner.findITerm('CLK').getNet())}")
    if nets["RESET_B"] != partner.findITerm("RESET_B").getNet():
        fail(f"{name}/RESET_B is on {nets['RESET_B'].getName()}, not on its data flop's reset net")
    if source(nets["SCE"]) != f"port {scan_enable.getName()}":
        fail(f"{name}/SCE comes from {source(nets['SCE'])}, not from scan_en")
    say(f"flop {name}: clock from {source(nets['CLK'])} with {len(loads(nets['CLK']))} sinks, "
        f"reset {nets['RESET_B'].getName()}, data from {partner.getName()}")


# chains, traced from each scan_out pad back to its scan_in pad
def tied_spare(inst):
    clock = inst.findITerm("CLK").getNet()
    enable = inst.findITerm("SCE").getNet()
    return all(net is not None and driver(net) is not None
               and driver(net).getInst().getMaster().getName().startswith("sg13g2_tie")
               for net in (clock, enable))


on_chain = {}
lengths = []
for chain in range(CHAINS):
    port = block.findBTerm(f"scan_out[{chain}]")
    pads = [iterm.getInst() for iterm in port.getNet().getITerms() if iterm.getInst().findITerm("c2p") is not None]
    if len(pads) != 1:
        fail(f"scan_out[{chain}] has no single output pad")
    net = pads[0].findITerm("c2p").getNet()
    count = 0
    while True:
        iterm = driver(net)
        if iterm is None:
            start = source(net)
            if start != f"port scan_in[{chain}]":
                fail(f"chain {chain} starts at {start}")
            break
        inst = iterm.getInst()
        if inst.findITerm("SCD") is not None:
            if inst.getName() in on_chain:
                fail(f"{inst.getName()} is on chains {on_chain[inst.getName()]} and {chain}")
            on_chain[inst.getName()] = chain
            count += 1
            net = inst.findITerm("SCD").getNet()
        elif inst.getMaster().getName().startswith("sg13g2_dllrq"):
            net = inst.findITerm("D").getNet()
        elif single_input(inst) is not None:
            net = single_input(inst).getNet()
        else:
            fail(f"chain {chain} passes through {inst.getName()} ({inst.getMaster().getName()})")
        if net is None:
            fail(f"chain {chain} is open at {inst.getName()}")
    lengths.append(count)
scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain and not tied_spare(inst)]
say(f"chains: {' '.join(str(length) for length in lengths)} scan flops, {len(missing)} on no chain")
if missing:
    fail(f"{len(missing)} scan flops on no chain, first {missing[0]}")
if max(lengths) - min(lengths) > 1:
    fail(f"chains of {min(lengths)} to {max(lengths)} flops differ by more than one")
say("flop fix check: pass")
