"""Plain test runner."""

import sys
import time
import traceback


def run_tests(namespace):
    """Run every test_ function of a module and print one line per test."""
    tests = [(name, function) for name, function in sorted(namespace.items())
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        start = time.time()
        try:
            function()
        except Exception:
            failed += 1
            print(f"{name} FAILED", flush=True)
            traceback.print_exc(file=sys.stdout)
        else:
            passed += 1
            print(f"{name} ok ({time.time() - start:.1f} s)", flush=True)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
