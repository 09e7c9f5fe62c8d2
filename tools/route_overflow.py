#!/usr/bin/env python3
"""Global routing overflow of a flow's 5_1_grt log, at each route and where detailed routing starts.

A change made on a routed database (--change) routes its nets again incrementally. Its log is read
after the level's own, whose overflow at the start of detailed routing is where it starts from.
"""
import argparse
import re
import sys

COMMAND = re.compile(r'^global_route( .*)?$')
FIRST = re.compile(r'GRT-9038\] Overflow of the first routes: (\d+) tracks on (\d+) gcell edges')
PASS = re.compile(r'GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges')
LEFT = re.compile(r'GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks')
NONE_STORED = re.compile(r'GRT-1279\] This global route stored no congestion markers')
REPORT = re.compile(r'-congestion_report_file (\S+)')
TOTAL = re.compile(r'^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)\s*$')
SAVED = re.compile(r'^write_db \S*5_1_grt\.odb$')
CHANGE_SAVED = re.compile(r'^write_db \S*6_1_fill\.odb$')


class Unreadable(Exception):
    pass


def read_routes(path, change=False):
    """Routes in the order run, each with its command and the overflow it left."""
    routes = []
    saved = False
    saved_pattern = CHANGE_SAVED if change else SAVED
    with open(path, errors='replace') as log:
        for line in log:
            line = line.rstrip('\n')
            if COMMAND.match(line):
                routes.append({'command': line, 'first': None, 'passes': [], 'left': None, 'total': None,
                               'none_stored': False})
            elif saved_pattern.match(line):
                saved = True
            elif routes:
                route = routes[-1]
                if match := FIRST.search(line):
                    route['first'] = tuple(map(int, match.groups()))
                elif match := PASS.search(line):
                    route['passes'].append(tuple(map(int, match.groups())))
                elif match := LEFT.search(line):
                    route['left'] = (int(match.group(2)), int(match.group(1)))
                elif NONE_STORED.search(line):
                    route['none_stored'] = True
                elif match := TOTAL.match(line):
                    route['total'] = int(match.group(1))
    full = [route for route in routes if '-start_incremental' not in route['command']
            and '-end_incremental' not in route['command']]
    if change:
        if full:
            raise Unreadable(f'{len(full)} full global routes in a change, expected none')
        ends = [route for route in routes if '-end_incremental' in route['command']]
        if not ends:
            raise Unreadable('no incremental route ends in the change')
        if not saved:
            raise Unreadable('no 6_1_fill.odb was written, so the change did not finish')
        return ends
    if len(full) != 1:
        raise Unreadable(f'{len(full)} full global routes, expected one')
    if full[0]['first'] is None or full[0]['total'] is None:
        raise Unreadable('the full global route has no first overflow or no final congestion table')
    if not saved:
        raise Unreadable('no 5_1_grt.odb was written, so the stage did not finish')
    return [route for route in routes if '-start_incremental' not in route['command']]


def incremental_overflow(route, before):
    """Tracks and edges over capacity that an incremental route left, given what the route before it left.

    The router prints a count only where edges are over, says where it stored
    no markers beside old ones, and writes no congestion report where no route
    has stored any. A route without a count therefore counts as clear where
    the router says that it stored no markers, where its report lists no edge,
    or where it wrote no report and the route before it left none.
    """
    if route['left'] is not None:
        return route['left']
    if route['none_stored']:
        return (0, 0)
    match = REPORT.search(route['command'])
    if not match:
        raise Unreadable(f"'{route['command']}' gives no overflow count and names no congestion report")
    try:
        with open(match.group(1), errors='replace') as report:
            listed = sum(line.startswith('violation type:') for line in report)
    except FileNotFoundError:
        if before[0]:
            raise Unreadable(f'no overflow count and no {match.group(1)}, after a route that left {before[0]} tracks')
        return (0, 0)
    except OSError as error:
        raise Unreadable(f'no overflow count, and its congestion report cannot be read ({error})')
    if listed:
        raise Unreadable(f'no overflow count, but {match.group(1)} lists {listed} edges')
    return (0, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('logs', nargs='+', help='5_1_grt.log files, each named LEVEL=PATH or PATH')
    parser.add_argument('--change', action='append', default=[], metavar='LEVEL=PATH',
                        help="log of a change routed on LEVEL's routed database")
    args = parser.parse_args()
    status = 0
    starts = {}
    for entry in args.logs:
        level, _, path = entry.rpartition('=')
        level = level or path
        try:
            routes = read_routes(path)
        except (OSError, Unreadable) as error:
            print(f'overflow {level}: cannot be read ({error})')
            status = max(status, 2)
            continue
        full = routes[0]
        tracks, edges = full['first']
        steps = [f'first routes {tracks}/{edges}']
        steps += [f'{tracks}/{edges}' for tracks, edges in full['passes']]
        left = full['left'] or (0, 0)
        if left[0] != full['total']:
            print(f'overflow {level}: cannot be read (route left {left[0]} tracks, table total {full["total"]})')
            status = max(status, 2)
            continue
        steps.append(f'end {left[0]}/{left[1]}')
        try:
            for route in routes[1:]:
                left = incremental_overflow(route, left)
                steps.append(f'incremental {left[0]}/{left[1]}')
        except Unreadable as error:
            print(f'overflow {level}: cannot be read ({error})')
            status = max(status, 2)
            continue
        print(f'overflow {level}: tracks/edges over the adjusted capacity: {", ".join(steps)}')
        print(f'overflow {level}: {left[0]} tracks on {left[1]} gcell edges where detailed routing starts')
        starts[level] = left
        if left[0]:
            status = max(status, 1)
    for entry in args.change:
        level, _, path = entry.rpartition('=')
        if level not in starts:
            print(f'overflow {level} change: cannot be read (no routed log of {level or "its level"} read first)')
            status = max(status, 2)
            continue
        left = starts[level]
        steps = [f'routed {left[0]}/{left[1]}']
        try:
            for route in read_routes(path, change=True):
                left = incremental_overflow(route, left)
                steps.append(f'incremental {left[0]}/{left[1]}')
        except (OSError, Unreadable) as error:
            print(f'overflow {level} change: cannot be read ({error})')
            status = max(status, 2)
            continue
        print(f'overflow {level} change: tracks/edges over the adjusted capacity: {", ".join(steps)}')
        print(f'overflow {level} change: {left[0]} tracks on {left[1]} gcell edges where detailed routing starts')
        if left[0]:
            status = max(status, 1)
    return status


if __name__ == '__main__':
    sys.exit(main())
