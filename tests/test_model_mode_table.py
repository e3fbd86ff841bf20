import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import gen_mode_table, jtl_model as jtl  # noqa: E402


class ModeTableTest(unittest.TestCase):

    def test_table_is_current(self):
        gen_mode_table.main(["--check"])

    def test_check_fails_on_a_changed_table(self):
        document = gen_mode_table.DOC_PATH.read_text()
        self.assertIn("accepted, tail packing", document)
        with tempfile.TemporaryDirectory() as folder:
            stale = Path(folder) / "integration.rst"
            stale.write_text(document.replace("accepted, tail packing", "accepted, exact packing"))
            with self.assertRaises(SystemExit):
                gen_mode_table.main(["--doc", str(stale), "--check"])

    def test_verdicts_follow_the_enumeration(self):
        enumeration = jtl.enumerate_modes()
        legal = set(enumeration.legal)
        refused = {fmt for fmt, reason in enumeration.refused}
        sources = gen_mode_table.unpack_sources()
        for (M, L, S, NP), (cells, reason) in gen_mode_table.rows(sources).items():
            fmt = jtl.frame_format(L, M, S, NP)
            with self.subTest(format=str(fmt)):
                if reason is None:
                    self.assertIn(fmt, legal)
                elif reason == "the staging rule":
                    self.assertIn(fmt, refused)


if __name__ == "__main__":
    unittest.main()
