# ---------------------------------------------------------------------------
# case_files.py : hex files and summary lines of a testbench case
# ---------------------------------------------------------------------------

import decoder


def write_hex(path, header, words, digits):
    lines = [header] + [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def summary_lines(name, seed, summary, races):
    """The lines of info.txt that every case begins with, after its header."""
    return [
        f"case               {name}",
        f"seed               {seed}",
        f"window             {decoder.WINDOW}",
        f"desc_beats         {summary[0]}",
        f"llr_beats          {summary[1]}",
        f"out_beats          {summary[2]}",
        f"transport_blocks   {summary[3]}",
        f"code_blocks        {summary[4]}",
        f"iterations         {summary[5]}",
        f"tb_crc_failures    {summary[6]}",
        f"estimated_cycles   {summary[7]}",
        f"credit_races       {races}",
    ]
