#!/usr/bin/env python3
# =============================================================================
# liberty_changes.py : timing tables that moved between two views
# =============================================================================
"""Lists the delay and constraint tables of two timing views of one block
that differ by more than a threshold, table by table in file order.

Tables whose template differs in its indices are counted apart and not
compared, since their values stand at other loads and slews. Transition
tables are left out.

  liberty_changes.py OLD.lib NEW.lib [THRESHOLD_PS]
"""

import re
import sys

ITEM = re.compile(r'pin\("?([^")]+)"?\)\s*\{|related_pin\s*:\s*"?([^";]+)"?|timing_type\s*:\s*"?(\w+)"?'
                  r'|(\w+)\((template_\d+)\)\s*\{|values\(([^;]*)\);')
TEMPLATE = re.compile(r'lu_table_template\((template_\d+)\)\s*\{(.*?)\}', re.S)
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:e-?\d+)?')


def tables(path):
    text = open(path).read()
    templates = {name: body.split() for name, body in TEMPLATE.findall(text)}
    found = []
    pin = related = kind = table = template = None
    for match in ITEM.finditer(text):
        if match.group(1):
            pin = match.group(1)
        elif match.group(2):
            related = match.group(2)
        elif match.group(3):
            kind = match.group(3)
        elif match.group(4):
            table, template = match.group(4), match.group(5)
        elif match.group(6) is not None:
            values = [float(number) for number in NUMBER.findall(match.group(6))]
            found.append(((pin, related, kind, table), templates.get(template), values))
    return found


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    threshold = float(sys.argv[3]) if len(sys.argv) == 4 else 2.0
    old, new = tables(sys.argv[1]), tables(sys.argv[2])
    if [key for key, _, _ in old] != [key for key, _, _ in new]:
        sys.exit('liberty_changes: FAIL, the views hold different pins or arcs')

    compared = reindexed = 0
    for (key, old_template, old_values), (_, new_template, new_values) in zip(old, new):
        if 'transition' in key[3]:
            continue
        if old_template != new_template or len(old_values) != len(new_values):
            reindexed += 1
            continue
        compared += 1
        change = max(abs(a - b) for a, b in zip(old_values, new_values))
        if change > threshold:
            print(f'{change:6.1f} ps  {key[0]} from {key[1]}, {key[2]} {key[3]}')
    print(f'liberty_changes: {compared} tables compared, {reindexed} with other indices not compared, '
          f'threshold {threshold} ps')


if __name__ == '__main__':
    main()
