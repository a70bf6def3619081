#!/usr/bin/env python3
"""Print the replay span counterexample cycle by cycle from its VCD trace."""
import argparse
import sys

SIGNALS = {
    'l1d_sched/rst_q': 'reset',
    'l1d_sched/ready_q': 'ready',
    'l1d_sched/port_reg_valid': 'port registers',
    'l1d_sched/grant': 'grants',
    'l1d_sched/u_replay_queue/valid_q': 'valid entries',
    'l1d_sched/u_span_check/found': 'found',
    'l1d_sched/u_span_check/entry': 'entry',
    'l1d_sched/u_span_check/span_ok': 'span',
}


def read_vcd(path):
    codes = {}
    widths = {}
    scope = []
    steps = []
    values = {}
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                scope.append(words[2])
            elif words[0] == '$upscope':
                scope.pop()
            elif words[0] == '$var':
                name = '/'.join(scope + [words[4]])
                if name in SIGNALS:
                    codes[words[3]] = name
                    widths[name] = int(words[2])
            elif words[0].startswith('#'):
                # Samples on the half period repeat the step before them
                if values and time % 10 == 0:
                    steps.append(dict(values))
                time = int(words[0][1:])
            elif words[0].startswith('b') and len(words) == 2 and words[1] in codes:
                values[codes[words[1]]] = int(words[0][1:].replace('x', '0'), 2)
            elif words[0][0] in '01' and words[0][1:] in codes:
                values[codes[words[0][1:]]] = int(words[0][0])
    if values and time % 10 == 0:
        steps.append(dict(values))
    return steps, widths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('vcd')
    args = parser.parse_args()
    steps, widths = read_vcd(args.vcd)
    if not steps:
        sys.exit(f'no steps in {args.vcd}')
    print('step  reset  ready  port registers  grants  valid entries (15 to 0)  count')
    for number, values in enumerate(steps):
        valid = values.get('l1d_sched/u_replay_queue/valid_q', 0)
        values = dict(values)
        values['l1d_sched/port_reg_valid'] = format(values.get('l1d_sched/port_reg_valid', 0), '05b')
        values['l1d_sched/grant'] = format(values.get('l1d_sched/grant', 0), '05b')
        valid = format(valid, '016b')
        print(f"{number:4}  {values.get('l1d_sched/rst_q', 0):5}  {values.get('l1d_sched/ready_q', 0):5}"
              f"  {values.get('l1d_sched/port_reg_valid', 0):>14}  {values.get('l1d_sched/grant', 0):>6}"
              f"  {valid:>23}  {valid.count('1'):5}")
    failing = [n for n, values in enumerate(steps) if values.get('l1d_sched/u_span_check/span_ok', 1) == 0
               and values.get('l1d_sched/rst_q', 0) == 0]
    if not failing:
        sys.exit('the trace never fails the span property')
    last = steps[failing[0]]
    found = last.get('l1d_sched/u_span_check/found', 0)
    entries = last.get('l1d_sched/u_span_check/entry', 0)
    registers = last.get('l1d_sched/port_reg_valid', 0)
    for port in range(5):
        if registers >> port & 1:
            entry = entries >> (5 * port) & 31
            where = f'entry {entry}' if found >> port & 1 else 'no free entry'
            print(f'step {failing[0]}: port {port} takes {where}, span {port} to {port + 11}')


if __name__ == '__main__':
    main()
