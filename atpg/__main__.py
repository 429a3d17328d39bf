import argparse
import os
import sys
import tomllib

from .errors import AtpgError


def main():
    parser = argparse.ArgumentParser(prog='atpg')
    commands = parser.add_subparsers(dest='command', required=True)
    run = commands.add_parser('run', help='generate patterns for a netlist')
    run.add_argument('--netlist', required=True)
    run.add_argument('--settings', required=True)
    run.add_argument('--out', required=True)
    run.add_argument('--simulator', required=True, help='shared library of the fault simulator')
    run.add_argument('--threads', type=int, default=1)
    check = commands.add_parser('selftest', help='run the hand-written cases')
    check.add_argument('--cases', required=True)
    check.add_argument('--out', required=True)
    check.add_argument('--simulator', required=True)
    check.add_argument('--threads', type=int, default=1)
    check.add_argument('--only', nargs='*', default=None)
    arguments = parser.parse_args()
    if not 1 <= arguments.threads <= 4:
        parser.error('threads must be 1 to 4')
    try:
        if arguments.command == 'run':
            from .run import Generator
            with open(arguments.settings, 'rb') as handle:
                settings = tomllib.load(handle)
            Generator(arguments.netlist, settings, arguments.out, os.path.abspath(arguments.simulator),
                      arguments.threads).run()
        else:
            from .selftest import run_cases
            return run_cases(arguments.cases, arguments.out, os.path.abspath(arguments.simulator),
                             arguments.threads, arguments.only)
    except AtpgError as error:
        print(f'atpg: error: {error}', file=sys.stderr)
        return 2
    return 0


sys.exit(main())
