#!/usr/bin/env python3
"""Parses reStructuredText documents and fails on any warning or error.

A document that docutils cannot parse cleanly may lose whole tables or
sections when rendered, as a malformed list-table does.
"""
import argparse
import io
import sys


def main():
    parser = argparse.ArgumentParser(description="Fails on any docutils warning or error in the given documents.")
    parser.add_argument("documents", nargs="+")
    args = parser.parse_args()
    try:
        import docutils
        import docutils.core
        import docutils.utils
    except ImportError as error:
        print(f"FAIL docs: docutils cannot be loaded ({error})")
        return 2

    failures = 0
    for path in args.documents:
        try:
            with open(path, encoding="utf-8") as handle:
                text = handle.read()
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failures += 1
            continue
        messages = io.StringIO()
        try:
            docutils.core.publish_doctree(
                text,
                source_path=path,
                settings_overrides={"report_level": 2, "halt_level": 5, "warning_stream": messages},
            )
        except docutils.utils.SystemMessage as error:
            messages.write(f"{error}\n")
        except Exception as error:  # a crash of the parser is a failure, not a pass
            messages.write(f"{path}: parser stopped: {error}\n")
        lines = [line for line in messages.getvalue().splitlines() if line.strip()]
        if lines:
            failures += 1
            print(f"FAIL {path}: {len(lines)} message lines")
            for line in lines[:20]:
                print(f"  {line}")
        else:
            print(f"PASS {path}")
    print(f"docs: {len(args.documents) - failures} of {len(args.documents)} documents parse without warning (docutils {docutils.__version__})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
