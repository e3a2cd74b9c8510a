"""scripts/vcd_ids.py on the cases in tests/cases/vcd."""

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, 'scripts', 'vcd_ids.py')
CASES = os.path.join(ROOT, 'tests', 'cases', 'vcd')


def run(case, folder):
    target = os.path.join(folder, 'out.vcd')
    result = subprocess.run([sys.executable, SCRIPT, os.path.join(CASES, case), target],
                            capture_output=True, text=True)
    return result, target


class VcdIds(unittest.TestCase):
    def test_hash_identifiers_renamed(self):
        with tempfile.TemporaryDirectory() as folder:
            result, target = run('hash_ids.vcd', folder)
            self.assertEqual(result.returncode, 0, result.stderr)
            with open(target) as vcd:
                lines = vcd.read().splitlines()
        body = lines[lines.index('$enddefinitions $end') + 1:]
        # No word but a time stamp starts with '#' after the header
        for line in body:
            for word in line.split()[1:] if line[:1] in 'br' else [line]:
                if word.startswith('#'):
                    self.assertRegex(word, r'^#\d+$', line)
        # Renamed consistently, and clear of the identifier already in use
        self.assertIn(' $var wire 1 ~#2 clk $end', lines)
        self.assertIn(' $var real 64 ~#3 from_ns $end', lines)
        self.assertIn('r42328.7 ~#3', body)
        self.assertIn('1~#2', body)
        self.assertIn('0~#1', body)
        self.assertIn('b1010 !B', body)
        self.assertEqual([line for line in body if line.startswith('#')], ['#0', '#500', '#1000'])

    def test_unreadable_line_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result, target = run('bad_line.vcd', folder)
            self.assertEqual(result.returncode, 1)
            self.assertIn('cannot read', result.stderr)
            self.assertFalse(os.path.exists(target))
            self.assertFalse(os.path.exists(target + '.part'))


if __name__ == '__main__':
    unittest.main()
