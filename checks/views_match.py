#!/usr/bin/env python3
import argparse
import re
import sys


def load(path):
    header = None
    rows = {}
    unparsed = []
    finished = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        try:
            if fields[0] == 'session' and len(fields) == 4 and header is None:
                header = tuple(fields[1:])
            elif (fields[0], len(fields)) in (('pin', 8), ('untimed', 5)) and not finished:
                block, port, direction, check = fields[1:5]
                if (block, port, check) in rows or direction not in ('input', 'output') or check not in ('setup', 'hold'):
                    raise ValueError
                rows[(block, port, check)] = (direction, float(fields[5]), *fields[6:]) if fields[0] == 'pin' else None
            elif fields == ['end'] and not finished:
                finished = True
            else:
                raise ValueError
        except ValueError:
            unparsed.append(f'line {number} {line.strip()[:80]!r}')
    return header, rows, finished, unparsed


# the session's pins, or why they can't be judged
def session_rows(path, side, mode, corner):
    try:
        header, rows, finished, unparsed = load(path)
    except OSError as error:
        return None, f'{side} session: {error}'
    if unparsed:
        return None, f'{side} session: {len(unparsed)} unparsed, first {unparsed[0]}'
    if header != (side, mode, corner):
        return None, f'{side} session: {path} holds {" ".join(header) if header else "no session line"}'
    if not finished:
        return None, f'{side} session did not finish'
    if not any(rows.values()):
        return None, f'{side} session timed no engine pin'
    return rows, None


# The views hold the paths of every value of a pin that each instance ties to its
# own (engine_id), so at a pin whose paths the tie selects they can only be the more
# pessimistic. Such a pin passes (TIED) where the views agree with the flat design
# timed with the tied pins left free.

# A path that leaves an engine and comes back into the same one shares the engine's
# clock tree at launch and capture. The model ends that tree at its clock pin, so it
# gives no reconvergence credit inside the engine and can only be pessimistic there.
def same_engine(block, start, end):
    return start.startswith(block + '/') and end.startswith(block + '/')


def judge(args):
    lines = []
    failed = 0
    for entry in args.session:
        fields = entry.split(':')
        if len(fields) not in (4, 5):
            sys.exit(f'views_match: session {entry} not understood')
        mode, corner, views_path, flat_path = fields[:4]
        views, views_fault = session_rows(views_path, 'views', mode, corner)
        flat, flat_fault = session_rows(flat_path, 'flat', mode, corner)
        freed, freed_fault = session_rows(fields[4], 'freed', mode, corner) if len(fields) == 5 else ({}, None)
        if views_fault or flat_fault or freed_fault:
            for text in (views_fault, flat_fault, freed_fault):
                if text:
                    lines.append(f'FAIL run {mode} {corner}: {text}')
                    failed += 1
            continue
        for key in sorted(set(views) ^ set(flat)):
            lines.append(f'FAIL pins {mode} {corner} {key[2]} {key[0]}/{key[1]}: listed in the {"views" if key in views else "flat"} session only')
            failed += 1
        for key in sorted(set(views) & set(flat)):
            if bool(views[key]) != bool(flat[key]):
                lines.append(f'FAIL pins {mode} {corner} {key[2]} {key[0]}/{key[1]}: timed in the {"views" if views[key] else "flat"} session only')
                failed += 1
        untimed = sorted({f'{key[0]}/{key[1]}' for key in set(views) & set(flat) if not views[key] and not flat[key]})
        if untimed:
            lines.append(f'untimed {mode} {corner}: {len(untimed)} pins without a path in either session, {" ".join(untimed)}')
        groups = {}
        for key in sorted(key for key in set(views) & set(flat) if views[key] and flat[key]):
            direction, view_slack, view_start, view_end = views[key]
            _, flat_slack, start, end = flat[key]
            difference = view_slack - flat_slack
            # a loop pin: its worst path in either session leaves the engine and comes back
            loop = same_engine(key[0], start, end) or same_engine(key[0], view_start, view_end)
            groups.setdefault((direction, key[2]), []).append((difference, key, view_slack, flat_slack, start, end, loop))
        for (direction, check), items in sorted(groups.items()):
            within = sum(1 for item in items if abs(item[0]) <= args.tolerance)
            over = sum(1 for item in items if item[0] > args.tolerance)
            differences = sorted(item[0] for item in items)
            lines.append(f'summary {mode:5s} {corner:4s} {direction:6s} {check:5s} pins {len(items):5d} within {within:5d} '
                         f'({100.0 * within / len(items):5.1f}%) over {over:4d} under {len(items) - within - over:4d} '
                         f'median {1000 * differences[len(items) // 2]:+6.1f} ps '
                         f'range {1000 * differences[0]:+6.1f} to {1000 * differences[-1]:+6.1f} ps')
            for difference, (block, port, _), view_slack, flat_slack, start, end, loop in sorted(items, key=lambda item: -abs(item[0])):
                if abs(difference) <= args.tolerance:
                    break
                text = (f'{mode} {corner} {check} {block}/{port}: views {view_slack:+.4f}, flat {flat_slack:+.4f} ns, '
                        f'difference {1000 * difference:+.1f} ps, flat path {start} -> {end}')
                free = freed.get((block, port, check))
                if loop and difference < 0:
                    lines.append(f'LOOP {text}')
                elif difference < 0 and free and abs(view_slack - free[1]) <= args.tolerance:
                    lines.append(f'TIED {text}; with the tied pins free, flat {free[1]:+.4f} ns')
                else:
                    lines.append(f'FAIL {text}')
                    failed += 1
    modes, corners = (', '.join(dict.fromkeys(entry.split(':')[field] for entry in args.session)) for field in (0, 1))
    verdict = f'VIEWS MATCH {"FAIL" if failed else "PASS"}: {failed} over {1000 * args.tolerance:.0f} ps or not run ({modes} at {corners})'
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines + [verdict]) + '\n')
    for line in lines:
        if failed and not line.startswith('summary '):
            print(line)
    print(verdict)
    return 1 if failed else 0


# Add DELTA ns to the delays or constraints of every timing group of one type on
# one pin (a model may write an arc twice, with and without a condition).
def shift(args):
    text = open(args.lib).read()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        sys.exit(f'views_match: no pin {args.pin} in {args.lib}')
    following = text.find('pin("', start + 1)
    end = following if following >= 0 else len(text)
    pieces = [text[:start]]
    position = start
    count = 0
    while True:
        group = text.find(f'timing_type : {args.arc};', position, end)
        if group < 0:
            break
        close = text.find('timing()', group, end)
        close = close if close >= 0 else end

        def numbers(match):
            return '"' + ','.join(f'{float(value) + args.delta:.5f}' for value in match.group(1).split(',')) + '"'

        def moved(match):
            return match.group(1) + re.sub(r'"([-0-9.,e]+)"', numbers, match.group(2)) + match.group(3)
        body = re.sub(r'((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*values\()([^;]*)(\);)',
                      moved, text[group:close])
        pieces.append(text[position:group])
        pieces.append(body)
        position = close
        count += 1
    if not count:
        sys.exit(f'views_match: pin {args.pin} has no {args.arc} arc')
    pieces.append(text[position:])
    open(args.out, 'w').write(''.join(pieces))
    print(f'views_match: {count} {args.arc} groups of {args.pin} moved by {args.delta:+.3f} ns')


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest='command', required=True)
judging = commands.add_parser('judge')
judging.add_argument('--session', action='append', required=True, help='MODE:CORNER:VIEWS_TSV:FLAT_TSV[:FREED_TSV]')
judging.add_argument('--tolerance', type=float, default=0.005)
judging.add_argument('--out', required=True)
shifting = commands.add_parser('shift')
shifting.add_argument('lib')
shifting.add_argument('pin')
shifting.add_argument('arc')
shifting.add_argument('delta', type=float)
shifting.add_argument('out')
args = parser.parse_args()
sys.exit(judge(args) if args.command == 'judge' else shift(args))
