"""Scan chains and clock sources of a placed DEF."""

import csv
import os
import re
from pathlib import Path

REPOSITORY = Path(os.path.abspath(__file__)).parent.parent
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
NON_SCAN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
ASYNC_PINS = {"RESETN", "SETN", "RESET", "SET"}
SPARE = re.compile(r"^spare_")
SPARE_NAME = re.compile(r"^spare_(\d{2,})_(\w+?)_(\d+)$")
USED_HEADER = ["name", "kind", "cluster", "distance_um", "function"]


def read_masters(lef_paths):
    """Pin directions and class of every macro, keyed by macro name."""
    masters = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
            masters[name] = {"class": kind.group(1) if kind else "", "pins": pins}
    return masters


def port_width(rtl_path, port):
    """Width of a port as declared in the module header of an RTL file."""
    text = Path(rtl_path).read_text()
    found = re.search(rf"^\s*(?:input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*{re.escape(port)}\s*[,)]",
                      text, re.M)
    if not found:
        raise ValueError(f"{rtl_path} declares no port {port}")
    if found.group(1) is None:
        return 1
    return abs(int(found.group(1)) - int(found.group(2))) + 1


def unescape(name):
    return name.replace("\\", "")


def read_used_spares(path):
    """Spares that a late change used, from the change's list, keyed by name.

    Each maps to its kind, cluster, distance in um and function. The function is the last field
    and may hold commas, quoted or not.
    """
    with open(path, newline="") as channel:
        rows = list(csv.reader(channel))
    if not rows or rows[0] != USED_HEADER:
        raise ValueError(f"{path}: the header is not {','.join(USED_HEADER)}")
    used = {}
    for line, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        if len(row) < len(USED_HEADER):
            raise ValueError(f"{path} line {line} has {len(row)} fields")
        name, kind, cluster, distance = (field.strip() for field in row[:4])
        function = ",".join(row[4:]).strip()
        found = SPARE_NAME.match(name)
        if not found or found.group(2) != kind or not re.fullmatch(r"\d+", cluster) or int(cluster) != int(found.group(1)):
            raise ValueError(f"{path} line {line} gives kind {kind} and cluster {cluster} to '{name}'")
        if not re.fullmatch(r"\d+(\.\d+)?", distance) or not function:
            raise ValueError(f"{path} line {line} has no distance or no function")
        if name in used:
            raise ValueError(f"{path} line {line} names {name} again")
        used[name] = {"kind": kind, "cluster": int(cluster), "distance_um": float(distance), "function": function}
    return used


def used_spares_of_modules(entries):
    """Used spares of each module from MODULE=FILE entries."""
    used = {}
    for entry in entries or []:
        module, _, path = entry.partition("=")
        if not module or not path:
            raise ValueError(f"cannot read the used spares entry '{entry}', give MODULE=FILE")
        used.setdefault(module, {}).update(read_used_spares(path))
    return used


class Design:
    """Components, ports and nets of a DEF, with the pin directions of the masters."""

    def __init__(self, def_path, masters, used=None):
        text = Path(def_path).read_text()
        self.path = str(def_path)
        self.masters = masters
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        if not design:
            raise ValueError(f"{def_path} names no design")
        self.name = design.group(1)
        self.used = set((used or {}).get(self.name, ()))
        sections = {}
        for name in ("COMPONENTS", "PINS", "NETS"):
            found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
            if not found:
                raise ValueError(f"{def_path} has no {name} section")
            sections[name] = found.group(1)

        self.components = {}
        for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", sections["COMPONENTS"], re.M):
            self.components[unescape(name)] = master
        unknown = sorted({master for master in self.components.values() if master not in masters})
        if unknown:
            raise ValueError(f"no LEF describes {', '.join(unknown[:5])}")
        absent = sorted(name for name in self.used if name not in self.components)
        if absent:
            raise ValueError(f"the used spare {absent[0]} is not a component of {self.name} in {def_path}")

        self.ports = {}
        for name, body in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(.*?);", sections["PINS"], re.S | re.M):
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
            self.ports[unescape(name)] = direction.group(1) if direction else "INOUT"

        # Keep only the connections, ahead of any routing
        self.nets = {}
        self.net_of = {}
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", sections["NETS"], re.S | re.M):
            name = unescape(name)
            connections = re.split(r"\s\+\s", body, maxsplit=1)[0]
            members = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
            self.nets[name] = members
            for member in members:
                self.net_of[member] = name
        self._clock_cache = {}

    def master(self, inst):
        return self.masters[self.components[inst]]

    def direction(self, inst, pin):
        if inst == "PIN":
            # A design input drives its net, an output loads it
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), "INOUT")
        return self.master(inst)["pins"].get(pin, "INOUT")

    def pins_of(self, inst, direction):
        return [pin for pin, given in self.master(inst)["pins"].items() if given == direction]

    def output_net(self, inst):
        for pin in self.pins_of(inst, "OUTPUT"):
            if (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def is_block(self, inst):
        return inst != "PIN" and self.master(inst)["class"] == "BLOCK"

    def is_free_spare(self, member):
        """True for a spare that no change has used, which no chain may take."""
        return isinstance(member, str) and bool(SPARE.match(member)) and member not in self.used

    # A spare flop that a change used is a functional flop.
    def scan_flops(self):
        return sorted(name for name, master in self.components.items()
                      if SCAN_FLOP.match(master) and not self.is_free_spare(name))

    def non_scan_flops(self):
        return sorted(name for name, master in self.components.items()
                      if NON_SCAN_FLOP.match(master) and not self.is_free_spare(name))

    def spare_flops(self):
        return sorted(name for name, master in self.components.items()
                      if (SCAN_FLOP.match(master) or NON_SCAN_FLOP.match(master)) and self.is_free_spare(name))

    def used_flops(self):
        return sorted(name for name, master in self.components.items()
                      if (SCAN_FLOP.match(master) or NON_SCAN_FLOP.match(master)) and name in self.used)

    def has_async_pins(self, master):
        return bool(ASYNC_PINS & set(self.masters[master]["pins"]))

    def next_scan_stages(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found, seen, queue = [], set(), [net]
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.nets.get(net, []):
                if self.direction(inst, pin) != "INPUT":
                    continue
                if inst == "PIN":
                    if re.fullmatch(r"scan_out\[\d+\]", pin):
                        found.append((inst, pin))
                    continue
                master = self.components[inst]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((inst, pin))
                elif self.is_block(inst) and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append((inst, pin))
                elif BUFFER.match(master):
                    queue.append(self.output_net(inst))
        return found

    def trace_chain(self, index, block_lengths=None):
        """Follow chain INDEX from its scan input.

        Returns the members in order (a flop name, or a block instance and its chain index), the
        flop count with the blocks' chains included, and a problem text or None.
        """
        block_lengths = block_lengths or {}
        start = f"scan_in[{index}]"
        if start not in self.ports:
            return [], 0, f"has no port {start}"
        net = self.net_of.get(("PIN", start))
        members, seen, length = [], set(), 0
        while True:
            stages = self.next_scan_stages(net)
            if not stages:
                last = member_text(members[-1]) if members else start
                return members, length, f"ends after {last} without reaching a scan output"
            if len(stages) > 1:
                names = ", ".join(f"{inst}/{pin}" for inst, pin in stages[:3])
                last = member_text(members[-1]) if members else start
                return members, length, f"forks after {last} to {names}"
            inst, pin = stages[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    return members, length, f"ends on {pin}"
                return members, length, None
            if self.is_block(inst):
                chain = int(re.search(r"\[(\d+)\]", pin).group(1))
                member = (inst, chain)
                if member in seen:
                    return members, length, f"loops back to {inst} chain {chain}"
                if chain not in block_lengths:
                    return members, length, f"passes {inst} chain {chain}, whose length is not known"
                seen.add(member)
                members.append(member)
                length += block_lengths[chain]
                net = self.net_of.get((inst, f"scan_out[{chain}]"))
                if net is None:
                    return members, length, f"stops at the unconnected {inst}/scan_out[{chain}]"
                continue
            if inst in seen:
                return members, length, f"loops back to {inst}"
            seen.add(inst)
            members.append(inst)
            length += 1
            net = self.output_net(inst)
            if net is None:
                return members, length, f"stops at the unconnected output of {inst}"

    def clock_source(self, inst, pin="CLK"):
        """Port that clocks a pin through buffers, inverters and clock gates, or None and the reason."""
        net = self.net_of.get((inst, pin))
        if net is None:
            return None, f"{inst}/{pin} is unconnected"
        path = []
        while net not in self._clock_cache:
            path.append(net)
            drivers = [(driver, driver_pin) for driver, driver_pin in self.nets[net]
                       if self.direction(driver, driver_pin) == "OUTPUT"]
            if len(drivers) != 1:
                result = (None, f"net {net} has {len(drivers)} drivers")
                break
            driver, driver_pin = drivers[0]
            if driver == "PIN":
                result = (driver_pin, None)
                break
            master = self.components[driver]
            if CLOCK_GATE.match(master):
                inputs = ["CLK"]
            elif BUFFER.match(master):
                inputs = self.pins_of(driver, "INPUT")
            else:
                result = (None, f"net {net} is driven by {driver} ({master})")
                break
            upstream = self.net_of.get((driver, inputs[0])) if len(inputs) == 1 else None
            if upstream is None or upstream in path:
                result = (None, f"the clock input of {driver} is unconnected or loops")
                break
            net = upstream
        else:
            result = self._clock_cache[net]
        for step in path:
            self._clock_cache[step] = result
        return result


def shown(path):
    """A path relative to the repository where it lies in it."""
    path = Path(os.path.abspath(path))
    return str(path.relative_to(REPOSITORY)) if path.is_relative_to(REPOSITORY) else str(path)


def member_text(member):
    return member if isinstance(member, str) else f"{member[0]} chain {member[1]}"


def span_text(indices):
    """Chain numbers as a range where they run on, such as 0-15."""
    indices = sorted(indices)
    if len(indices) > 1 and indices == list(range(indices[0], indices[-1] + 1)):
        return f"{indices[0]}-{indices[-1]}"
    return ", ".join(str(index) for index in indices)


def hold_scan_targets(design, domains, check, balance=10.0, block_lengths=None, block_clock="clk"):
    """Trace every chain of DESIGN and hold it to the targets.

    DOMAINS maps each clock port to the chains it shifts. BLOCK_LENGTHS gives the length of each
    chain of a hardened block, whose instances the chains pass through, and BLOCK_CLOCK its clock pin.
    CHECK is called with a pass flag and a line of text for each target.
    """
    block_lengths = block_lengths or {}
    chain_domain = {chain: clock for clock, chains in domains.items() for chain in chains}
    count = len(chain_domain)

    # Trace the chains
    traced = {}
    for chain in range(count):
        members, length, problem = design.trace_chain(chain, block_lengths)
        length -= sum(design.is_free_spare(member) for member in members)
        flop_count = sum(isinstance(member, str) and not design.is_free_spare(member) for member in members)
        block_count = len(members) - flop_count
        print(f"scan chain {chain}: {flop_count} flops"
              + (f" and {block_count} block chain{'s' if block_count > 1 else ''}, {length} in all" if block_count else "")
              + (f" ({problem})" if problem else ""), flush=True)
        traced[chain] = (members, length, problem)
    extra = sorted(port for port in design.ports if re.fullmatch(r"scan_in\[\d+\]", port)
                   and int(port[8:-1]) >= count)
    broken = [f"chain {chain} {problem}" for chain, (_, _, problem) in traced.items() if problem]
    check(not broken and not extra, f"{count} chains run from scan_in to scan_out, as targeted"
          + (f" ({'; '.join(broken[:3])})" if broken else "") + (f" (further ports {', '.join(extra)})" if extra else ""))

    # Hold every scan flop and block chain to one chain
    owner = {}
    for chain, (members, _, _) in traced.items():
        for member in members:
            owner.setdefault(member, []).append(chain)
    flops = design.scan_flops()
    off = [flop for flop in flops if flop not in owner]
    twice = [flop for flop in flops if len(owner.get(flop, [])) > 1]
    check(bool(flops) and not off and not twice, f"every one of {len(flops)} functional scan flops is on exactly one chain"
          + (f" ({len(off)} on none, such as {off[0]})" if off else "") + (f" ({len(twice)} on several, such as {twice[0]})" if twice else ""))

    # Keep the free spare flops off the chains
    spares = design.spare_flops()
    chained = [flop for flop in spares if flop in owner]
    used = design.used_flops()
    if used:
        print(f"used spare flops counted as functional: {', '.join(used)}", flush=True)
    check(not chained, f"no {'free ' if design.used else ''}spare flop is on a chain ({len(spares)} spare flops counted apart)"
          + (f" ({len(chained)} on a chain, such as {chained[0]} on chain {owner[chained[0]][0]})" if chained else ""))
    blocks = sorted(inst for inst in design.components if design.is_block(inst))
    if block_lengths and blocks:
        block_chains = [(inst, chain) for inst in blocks for chain in sorted(block_lengths)]
        off = [f"{inst} chain {chain}" for inst, chain in block_chains if len(owner.get((inst, chain), [])) != 1]
        check(not off, f"every one of {len(block_chains)} block chains is on exactly one chain"
              + (f" ({len(off)} not, such as {off[0]})" if off else ""))

    # Hold the non-scan flops
    # A flop with an asynchronous set or reset is let off only while the kit has no scan flop with one.
    scan_async = any(SCAN_FLOP.match(name) and ASYNC_PINS & set(master["pins"]) for name, master in design.masters.items())
    left = design.non_scan_flops()
    excused = [flop for flop in left if design.has_async_pins(design.components[flop]) and not scan_async]
    unexcused = [flop for flop in left if flop not in excused]
    reason = (f" but the {len(excused)} with an asynchronous reset, which no scan flop of the kit has "
              f"(the reset synchronizers of the specification, Reset)") if excused else ""
    check(not unexcused, f"no non-scan flop is left{reason}" + (f" ({len(unexcused)} left, such as {unexcused[0]}"
                                                                f" ({design.components[unexcused[0]]}))" if unexcused else ""))
    for flop in excused:
        print(f"      {flop} ({design.components[flop]})")

    # Trace the clock of every member back to a port
    clock_of = {}
    untraced = []
    for member in [member for member in owner if not design.is_free_spare(member)] + [flop for flop in flops if flop not in owner]:
        inst, pin = (member, "CLK") if isinstance(member, str) else (member[0], block_clock)
        port, why = design.clock_source(inst, pin)
        if port is None:
            untraced.append(f"{inst} ({why})")
        clock_of[member] = port
    check(not untraced, f"the clock of every scan flop{' and block chain' if block_lengths else ''} traces to a port"
          + (f" ({len(untraced)} not, such as {untraced[0]})" if untraced else ""))

    # Hold the chains of each clock to their domain and to each other
    for clock, chains in domains.items():
        if not chains:
            check(False, f"some chain is on {clock}")
            continue
        lengths = [traced[chain][1] for chain in chains]
        label = f"{clock} chain{'s' if len(chains) > 1 else ''} {span_text(chains)}"
        if len(chains) > 1:
            spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
            apart = f"{spread:.1f}% apart" if min(lengths) else "one of them empty"
            check(spread <= balance, f"{label} hold {min(lengths)} to {max(lengths)} flops, {apart} (at most {balance:g}%)")
        else:
            check(lengths[0] > 0, f"{label} stands alone on {clock} with {lengths[0]} flops")
        foreign = [member for chain in chains for member in traced[chain][0]
                   if clock_of.get(member) != clock and not design.is_free_spare(member)]
        check(not foreign, f"every flop of {label} is on {clock}"
              + (f" ({len(foreign)} not, such as {member_text(foreign[0])} on {clock_of.get(foreign[0]) or 'no port'})" if foreign else ""))
        if len(domains) > 1:
            strays = [member for member, chains_of in owner.items() if clock_of.get(member) == clock
                      and any(chain_domain[chain] != clock for chain in chains_of)]
            check(not strays, f"no {clock} flop is on a chain of another clock"
                  + (f" ({len(strays)} found, such as {member_text(strays[0])} on chain {owner[strays[0]][0]})" if strays else ""))
    return {chain: length for chain, (_, length, _) in traced.items()}
