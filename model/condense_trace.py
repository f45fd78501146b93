#!/usr/bin/env python3

import re
import sys

# cleared flags, undefined values and bookkeeping fields
QUIET = re.compile(r'(:false$)|(:Undefined$)|(\.leaf:)|(r_cover)|(r_sent)|(_seq)')

def main(path):
    lines = open(path).read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if 'error trace for' in line)
        end = next(i for i, line in enumerate(lines) if 'End of the error trace' in line)
    except StopIteration:
        sys.exit('no counterexample in ' + path)
    for line in lines[start:end + 1]:
        text = line.strip()
        if not text or text.startswith('---'):
            continue
        if text.startswith(('Rule', 'Startstate', 'The following', 'End of')) or 'failed' in text:
            print(text)
        elif not QUIET.search(text):
            print('    ' + text)

if __name__ == '__main__':
    main(sys.argv[1])
