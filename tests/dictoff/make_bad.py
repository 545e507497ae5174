#!/usr/bin/env python3
# ==============================================================================
# make_bad.py        broken copies of the dictionary-off control
# ==============================================================================

# Run from the project's root. Each fault is written as a patch of the RTL
# in rtl/, which make check-dictoff-bad applies to a copy in build/.

import os, subprocess, sys
src = "."
out = "tests/dictoff/bad"

def edit(path, old, new, count=1, nth=None):
    text = open(os.path.join(src, path)).read()
    if nth is not None:
        parts = text.split(old)
        assert len(parts) > nth + 1, (path, old)
        text = old.join(parts[:nth + 1]) + new + old.join(parts[nth + 1:])
        return text
    assert text.count(old) == count, (path, old, text.count(old))
    return text.replace(old, new)

faults = {}
def fault(name, title, path, old, new, **kw):
    faults[name] = (title, path, edit(path, old, new, **kw))

fault("readback_zero", "dict_off not loaded into the captured status", "rtl/rlc_ring.sv",
      "4'd0, dict_off, 1'b0, row_words, enables}", "4'd0, 1'b0, 1'b0, row_words, enables}")
fault("readback_bit12", "dict_off read back at bit 12", "rtl/rlc_ring.sv",
      "4'd0, dict_off, 1'b0, row_words, enables}", "3'd0, dict_off, 1'b0, 1'b0, row_words, enables}")
fault("capture_reads_segment", "capture reads the shifted bit, not the control", "rtl/rlc_ring.sv",
      "4'd0, dict_off, 1'b0, row_words, enables}", "4'd0, segment[11], 1'b0, row_words, enables}")
fault("update_needs_legal_rows", "update of dict_off only with a legal row_words", "rtl/rlc_ring.sv",
      "      dict_off <= segment[11];\n      if (row_words_legal) begin\n",
      "      if (row_words_legal) begin\n        dict_off  <= segment[11];\n")
fault("ring_reset_keeps", "ring reset leaves dict_off", "rtl/rlc_ring.sv",
      "      row_words <= 6'd32;\n      dict_off  <= 1'b0;\n", "      row_words <= 6'd32;\n")
fault("core_reset_clears_ring", "core reset clears the ring's dict_off", "rtl/rlc_ring.sv",
      "    end else if (update) begin\n      enables  <= segment[3:0];\n",
      "    end else if (core_reset_synced) begin\n      dict_off <= 1'b0;\n"
      "    end else if (update) begin\n      enables  <= segment[3:0];\n")
fault("not_sent", "dict_off never sent to the core", "rtl/rlc_ring.sv",
      "      cfg_dict_off      <= dict_off;\n", "      cfg_dict_off      <= 1'b0;\n")
fault("sticky", "core copy set but never cleared", "rtl/rlc_control.sv",
      "      dict_off           <= cfg_dict_off;\n", "      dict_off           <= dict_off || cfg_dict_off;\n")
fault("lane0_only", "only the lane 0 encoder gets dict_off", "rtl/rlc_slice.sv",
      "    .enc_dict_off     (dict_off),\n", "    .enc_dict_off     (1'b0),\n", nth=1)
fault("next_start_only", "encoder takes dict_off only at its start", "rtl/rlc_enc.sv",
      "    dict_off_word <= dict_off;\n",
      "    if (clear) begin\n      dict_off_word <= dict_off;\n    end\n")
fault("toggles", "encoder copy of dict_off flips while set", "rtl/rlc_enc.sv",
      "    dict_off_word <= dict_off;\n", "    dict_off_word <= dict_off && !dict_off_word;\n")
fault("mask_dictionary_hit_only", "mask on the dictionary hit, not the bypass", "rtl/rlc_enc.sv",
      "assign e3_inserted_equal = e3.inserted_equal && !dict_off_word;",
      "assign e3_inserted_equal = e3.inserted_equal;")
fault("mask_bypass_only", "mask on the bypass hit, not the dictionary", "rtl/rlc_enc.sv",
      "assign e3_dictionary_hit = e3.dictionary_hit && !dict_off_word;",
      "assign e3_dictionary_hit = e3.dictionary_hit;")
fault("inverted", "hits masked while dict_off is 0", "rtl/rlc_enc.sv",
      "&& !dict_off_word;", "&& dict_off_word;", count=2)
fault("insert_skipped", "masked word sent as a literal without its insert", "rtl/rlc_enc.sv",
      "  assign dict_insert = e3_fire && use_literal && !e3.stale;\n",
      "  assign dict_insert = e3_fire && use_literal && !e3.stale\n"
      "                       && !(dict_off_word && !e3.stripe_first && (e3.dictionary_hit || e3.inserted_equal));\n")

text = edit("rtl/rlc_enc.sv", "      e3 <= parked;\n",
            "      e3 <= parked;\n      if (dict_off) begin\n        e3.match     <= '0;\n"
            "        e3.any_match <= 1'b0;\n      end\n")
text = text.replace("      e3 <= e2_result;\n",
            "      e3 <= e2_result;\n      if (dict_off) begin\n        e3.match     <= '0;\n"
            "        e3.any_match <= 1'b0;\n      end\n")
faults["mask_copies"] = ("copy matches dropped while dict_off is set", "rtl/rlc_enc.sv", text)

text = edit("rtl/rlc_enc.sv", "  logic e3_inserted_equal;\n",
            "  logic e3_inserted_equal;\n\n"
            "  logic e3_from_parked;\n\n"
            "  always_ff @(posedge clk) begin\n"
            "    if (clear) begin\n"
            "      e3_from_parked <= 1'b0;\n"
            "    end else if (!hold && parked_valid) begin\n"
            "      e3_from_parked <= 1'b1;\n"
            "    end else if (!hold && e2_valid) begin\n"
            "      e3_from_parked <= 1'b0;\n"
            "    end\n"
            "  end\n")
assert text.count("&& !dict_off_word;") == 2
text = text.replace("&& !dict_off_word;", "&& !(dict_off_word && !e3_from_parked);")
faults["parked_unmasked"] = ("word from the parking register keeps its hits", "rtl/rlc_enc.sv", text)

os.makedirs(out, exist_ok=True)
for name, (title, path, text) in sorted(faults.items()):
    tmp = "build/dictoff/fault.sv"
    os.makedirs(os.path.dirname(tmp), exist_ok=True)
    open(tmp, "w").write(text)
    diff = subprocess.run(["diff", "-u", "--label", path, "--label", path,
                           os.path.join(src, path), tmp], capture_output=True, text=True).stdout
    assert diff, name
    rule = "# " + "=" * 78
    banner = (f"{rule}\n# {name + '.patch':<26}{title}\n{rule}\n"
              "# Generated by tests/dictoff/make_bad.py. Do not edit.\n\n")
    open(os.path.join(out, name + ".patch"), "w").write(banner + diff)
    print(name, len(diff.splitlines()))
