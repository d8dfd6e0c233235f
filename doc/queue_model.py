#!/usr/bin/env python3
import argparse

import numpy


LINKS = 4
PORTS = 2


def simulate(depth, handoff_rate, park_share, cycles, replicas, seed):
    random = numpy.random.default_rng(seed)
    rows = numpy.arange(replicas)
    occupancy = numpy.zeros((replicas, LINKS), dtype=numpy.int64)
    waiting_handoffs = numpy.zeros((replicas, LINKS), dtype=numpy.int64)
    request_link = random.integers(0, LINKS, size=(replicas, PORTS))
    request_parks = random.random((replicas, PORTS)) < park_share
    older_port = numpy.zeros(replicas, dtype=numpy.int64)
    accepted_total = 0
    warmup = cycles // 10

    for cycle in range(cycles):
        taken = numpy.zeros((replicas, LINKS), dtype=numpy.int64)

        # HAND-OFFS FIRST, THEY HOLD A RESERVED SLOT
        arrivals = random.random(replicas) < handoff_rate
        arrival_link = random.integers(0, LINKS, size=replicas)
        numpy.add.at(waiting_handoffs, (rows[arrivals], arrival_link[arrivals]), 1)
        room = depth - occupancy
        granted = numpy.minimum(waiting_handoffs, room)
        waiting_handoffs -= granted
        taken += granted

        # INTAKE, OLDER PORT FIRST
        # A parked request writes no flit, so it is always taken here.
        accepted = numpy.zeros((replicas, PORTS), dtype=bool)
        for order in range(PORTS):
            port = (older_port + order) % PORTS
            link = request_link[rows, port]
            parks = request_parks[rows, port]
            fits = parks | (occupancy[rows, link] + taken[rows, link] < depth)
            writes = fits & ~parks
            taken[rows[writes], link[writes]] += 1
            accepted[rows[fits], port[fits]] = True

        # ONE DRAIN A CYCLE, STAGED FLITS LEAVE FROM THE NEXT CYCLE
        drained = (occupancy > 0).astype(numpy.int64)
        occupancy = occupancy - drained + taken

        # NEW REQUESTS AND AGE
        fresh = random.integers(0, LINKS, size=(replicas, PORTS))
        request_link = numpy.where(accepted, fresh, request_link)
        fresh_parks = random.random((replicas, PORTS)) < park_share
        request_parks = numpy.where(accepted, fresh_parks, request_parks)
        held = ~accepted
        only_one_held = held.sum(axis=1) == 1
        older_port = numpy.where(only_one_held, numpy.argmax(held, axis=1), numpy.where(held.all(axis=1), older_port, 0))
        if cycle >= warmup:
            accepted_total += int(accepted.sum())

    measured = cycles - warmup
    return accepted_total / (measured * replicas)


SCENARIOS = [
    ("no hand-offs", 0.0, 0.0),
    ("quarter parked", 0.5, 0.25),
    ("hand-off every other cycle", 0.5, 0.0),
    ("hand-off every cycle", 1.0, 0.0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--replicas", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depths", type=int, nargs="+", default=[2, 3, 4, 5, 6, 8])
    arguments = parser.parse_args()

    print("intake per cycle, links at random")
    print(" | ".join(["depth"] + [name for name, _, _ in SCENARIOS]))
    for depth in arguments.depths:
        row = [str(depth)]
        for index, (name, handoff_rate, park_share) in enumerate(SCENARIOS):
            intake = simulate(depth, handoff_rate, park_share, arguments.cycles, arguments.replicas, arguments.seed + index)
            row.append(f"{intake:.3f}")
        print(" | ".join(row))


if __name__ == "__main__":
    main()
