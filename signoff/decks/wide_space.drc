# Wide-line spacing on every metal, pairs of two wide lines included.
#
# The kit's rules M1.e, M1.f, Mn.e, Mn.f and TM2.bR ask for a larger space
# beside a line wider than a given width, where the two run side by side
# for more than a given length. The kit's deck measures each metal against
# its own wide part with a shielded separation, in which the wide line's own
# edge hides a second wide line beside it: two wide lines closer than the
# rule, such as the two loops of a supply ring, are never reported. This
# deck measures the same separations transparently, so that such a pair is
# reported, and reads the rules' values from the kit's own rule file.
#
# Run by sign-off's drc check as an own deck (items own/wide_space/RULE),
# and by make wide-space-fault on a drawn case that must fail.

require "json"

source($input, $top_cell)
report("Wide-line spacing, two wide lines included", $report)
deep
threads(($threads || 4).to_i)

rule_file = File.join(ENV.fetch("PDK_ROOT"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                      "rule_decks", "sg13g2_tech_default.json")
rules = JSON.parse(File.read(rule_file))["drc_rules"]

# layer, datatype, rule, prefix of its values in the kit's rule file
checks = [
  [8, 0, "M1.e", "M1_e"], [8, 0, "M1.f", "M1_f"],
  [10, 0, "M2.e", "Mn_e"], [10, 0, "M2.f", "Mn_f"],
  [30, 0, "M3.e", "Mn_e"], [30, 0, "M3.f", "Mn_f"],
  [50, 0, "M4.e", "Mn_e"], [50, 0, "M4.f", "Mn_f"],
  [67, 0, "M5.e", "Mn_e"], [67, 0, "M5.f", "Mn_f"],
  [134, 0, "TM2.bR", "TM2_bR"],
]
inductor = polygons(27, 0)

checks.each do |layer, datatype, name, key|
  space, width, run = rules.fetch(key).to_f, rules.fetch("#{key}_w").to_f, rules.fetch("#{key}_cr").to_f
  metal = polygons(layer, datatype)
  metal = metal.not(inductor) if name == "TM2.bR"
  wide = metal.sized(-0.5 * width.um).sized(0.5 * width.um)
  found = metal.sep(wide, space.um, projection, projection_limits(run.um + 0.001.um, nil), transparent).data.dup
  found.flatten
  # Two wide lines give the pair twice, once from each side; each is kept once.
  pairs, seen = RBA::EdgePairs::new, {}
  found.each do |pair|
    key = [pair.first, pair.second].map { |edge| [edge.p1, edge.p2].map(&:to_s).sort }.sort
    next if seen[key]
    seen[key] = true
    pairs.insert(pair)
  end
  DRC::DRCLayer::new(self, pairs).output(name,
    "#{name}: #{space} um beside a line wider than #{width} um over a run of more than #{run} um, two wide lines included")
end
