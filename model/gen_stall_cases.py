#!/usr/bin/env python3
"""Writes the release 1.1 testbench case in tests/cases from the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as g  # noqa: E402
import tla_model as m  # noqa: E402

ROOT = g.ROOT
CASES = g.CASES
HEADER = "// Written by model/gen_stall_cases.py, do not edit"

REG_DESC_STALL = 0x070

# Bench commands of the release 1.1 testbench
OP_STALL_CHECK = 20
OP_STALL_READ = 21
OP_WAIT_STALL = 22
OP_STALL_TO = 23

STALL_WAIT_LIMIT = 30000
FIRST_HOLD = 3000


def mask(links):
    return sum(1 << link for link in links)


def stall_check(case, links=(), rise=0, offset=0):
    """Reads every DESC_STALL word; the given links must have stalled rise cycles since the last check."""
    case.command(OP_STALL_CHECK, select=mask(links), a=offset, b=rise)
    case.budget += 400


def stall_read(case, link, offset=0, flags=0):
    case.command(OP_STALL_READ, select=link, a=offset, d=flags)
    case.budget += 100


def wait_stall(case, links, cycles):
    """Waits until every given link has been stalled for cycles in a row."""
    case.command(OP_WAIT_STALL, select=mask(links), a=cycles)
    case.budget += STALL_WAIT_LIMIT


def stall_to(case, pools, link, target, per_try=750, tries=3):
    """The bench stalls the link in tries of per_try descriptors until its count is target.

    Every try is written, and the bench leaves the descriptors of unused tries gated, so nothing may be
    sent on the link after this."""
    case.gate()
    for _ in range(tries):
        events(case, pools, link, per_try)
    case.command(OP_STALL_TO, select=link, a=target, b=per_try, c=tries)
    case.budget += target + tries * (2 * FIRST_HOLD + 3 * per_try)


def new_pools(case, links):
    """Two tunnels of one flow per link and lane, each allocated by one segment without an event."""
    rng = case.rng
    pools = {}
    for link in links:
        pool = []
        for lane in range(m.LANES):
            pool += g.setup_tunnels(case, link, lane, 2, g.link_sets(link, 2, rng),
                                    [4 * j + link for j in rng.sample(range(32), 2)], 1)
        for tunnel in pool:
            flow = tunnel.flows[0]
            out = case.send(link, g.packet(tunnel, case.clocks[link](), tunnel.take_gtp(), flow, flow.segment(10)))
            assert out.event is None
        pools[link] = pool
    return pools


def events(case, pools, link, count):
    """Descriptors that each raise a transport gap, spread over the four lanes."""
    pool = pools[link]
    for step in range(count):
        tunnel = pool[step % len(pool)]
        flow = tunnel.flows[0]
        desc = g.packet(tunnel, case.clocks[link](), tunnel.take_gtp(skip=1), flow, flow.segment(10))
        assert case.send(link, desc).event is not None


def open_gates_at(case, position):
    """Gates every link's descriptors, those after a reset included, before the command at position."""
    for link in range(m.LANES):
        case.commands.insert(position, g.OP_GATE | link << 8 | len(case.links[link]) << 16)


def desc_stall():
    """DESC_STALL against the bench's own count, through held evt_ready, writes and both resets."""
    case = g.Case("desc_stall")
    rng = case.rng
    case.clocks = [g.Clock(rng, 1 << 12) for _ in range(m.LANES)]
    links = range(m.LANES)
    case.start()
    case.evt_mode(g.READY_HIGH)
    pools = new_pools(case, links)
    case.sync()
    g.check_idle_state(case)

    # evt_ready low until every link stalls, each link with its own backlog
    case.phase(1)
    case.evt_mode(g.READY_LOW)
    for link in links:
        events(case, pools, link, 240 + 60 * link)
    case.gate()
    wait_stall(case, links, 400)
    case.evt_mode(g.READY_HIGH)
    case.wait_idle()
    stall_check(case, links, 400)
    g.check_idle_state(case)

    # Writes complete with pslverr and leave the counts, and the byte offset is ignored on reads
    case.phase(2)
    for link, value in zip(links, (0x0, 0xFFFFFFFF, 0x5A5A5A5A, 0x00010001)):
        case.apb_write(REG_DESC_STALL + 4 * link, value, flags=g.EXPECT_ERROR)
        case.apb_write(REG_DESC_STALL + 4 * link + 2, value, flags=g.EXPECT_ERROR)
    stall_check(case)
    stall_check(case, offset=3)

    # Words 32 up are unmapped, also where the low five bits of the word match DESC_STALL
    for address in (0x080, 0x0F0, 0x0FC, 0x170, 0x470, 0xFFC):
        case.apb_read(address, flags=g.EXPECT_ERROR)
        case.apb_write(address, 0xFFFFFFFF, flags=g.EXPECT_ERROR)

    # presetn alone in mid-stall, once with a DESC_STALL read under way: the counts carry on
    case.phase(3)
    case.evt_mode(g.READY_LOW)
    for link in links:
        events(case, pools, link, 200 + 30 * (3 - link))
    case.gate()
    wait_stall(case, links, 200)
    case.pclk_reset(3, 5, g.ACCESS_IN_FLIGHT, REG_DESC_STALL + 4)
    case.wait(200)
    case.pclk_reset(2, 3)
    case.apb_read(m.REG_STATUS, 1, 1)
    wait_stall(case, links, 800)
    case.evt_mode(g.READY_HIGH)
    case.wait_idle()
    stall_check(case, links, 800)
    g.check_idle_state(case)

    # rst_n alone in mid-stall, once for each word. The first access after the release reads that word
    # while STATUS.ready is 0. The other links offer from the first cycle, so they stall through the
    # lanes' initialization, and the link of that word stays idle until the check.
    for number, (low_cycles, flags) in enumerate(((12, 0), (40, g.ACCESS_IN_FLIGHT), (3, 0), (25, 0))):
        case.phase(4 + number)
        quiet_link = number
        case.evt_mode(g.READY_LOW)
        for link in links:
            events(case, pools, link, 250 + 25 * ((link + number) % 4))
        case.gate()
        wait_stall(case, links, 100 + 50 * number)
        reset_at = len(case.commands)
        case.clk_reset(low_cycles, g.NO_FIRST_ACCESS | flags, REG_DESC_STALL + 4 * number)
        stall_read(case, number, flags=g.EXPECT_ERROR)
        case.evt_mode(g.READY_HIGH)
        pools = new_pools(case, [link for link in links if link != quiet_link])
        open_gates_at(case, reset_at)
        case.wait_ready()
        case.wait_idle()
        stall_check(case, [link for link in links if link != quiet_link], 128)
        g.check_idle_state(case)
        pools.update(new_pools(case, [quiet_link]))
        case.sync()
        g.check_idle_state(case)

    # One link stalled past 65,536 cycles, so the low half carries into the high half
    case.phase(8)
    case.evt_mode(g.READY_LOW)
    events(case, pools, 0, 900)
    case.gate()
    wait_stall(case, [0], 100)
    case.wait(66000)
    case.evt_mode(g.READY_HIGH)
    case.wait_idle()
    stall_check(case, [0], 66000)
    g.check_idle_state(case)

    # Another link stalled until its count is exactly 65,536, where a late carry would read 0
    case.phase(9)
    stall_to(case, pools, 1, 1 << 16)
    stall_check(case)
    g.check_idle_state(case)
    return case


BUILDERS = {
    "desc_stall": desc_stall,
}


def write(case):
    path = case.write()
    with open(path) as handle:
        lines = handle.read().split("\n")
    assert lines[0].startswith("// Written by model/gen_cases.py")
    lines[0] = HEADER
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    args = parser.parse_args()
    os.makedirs(CASES, exist_ok=True)
    for name in args.names or BUILDERS:
        case = BUILDERS[name]()
        path = write(case)
        print(f"{os.path.relpath(path, ROOT)}: {sum(map(len, case.links))} descriptors, "
              f"{case.summary['events']} events, {len(case.commands)} commands")


if __name__ == "__main__":
    main()
