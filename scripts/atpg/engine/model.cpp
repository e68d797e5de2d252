// Reader of model.txt and faults.txt
#include "model.h"

#include <algorithm>
#include <cstring>
#include <fstream>
#include <map>
#include <sstream>

const char* op_name(int op) {
  static const char* names[] = {"const0", "const1", "constx", "buf", "not", "and", "nand",
                                "or", "nor", "xor", "xnor", "mux", "source"};
  return names[op];
}

int Graph::add(Op node_op, const std::vector<int>& inputs) {
  op.push_back(node_op);
  in_list.insert(in_list.end(), inputs.begin(), inputs.end());
  in_begin.push_back((int)in_list.size());
  return (int)op.size() - 1;
}

void Graph::finish() {
  int n = size();
  std::vector<int> count(n + 1, 0);
  for (int node = 0; node < n; node++)
    for (int i = 0; i < in_count(node); i++) count[in(node)[i] + 1]++;
  out_begin.assign(n + 1, 0);
  for (int node = 0; node < n; node++) out_begin[node + 1] = out_begin[node] + count[node + 1];
  out_list.assign(out_begin[n], 0);
  std::vector<int> fill(out_begin.begin(), out_begin.end() - 1);
  for (int node = 0; node < n; node++)
    for (int i = 0; i < in_count(node); i++) out_list[fill[in(node)[i]]++] = node;

  // Kahn's order
  std::vector<int> pending(n);
  order.clear();
  order.reserve(n);
  for (int node = 0; node < n; node++) {
    pending[node] = in_count(node);
    if (pending[node] == 0) order.push_back(node);
  }
  level.assign(n, 0);
  for (size_t head = 0; head < order.size(); head++) {
    int node = order[head];
    for (int i = 0; i < out_count(node); i++) {
      int next = out(node)[i];
      level[next] = std::max(level[next], level[node] + 1);
      if (--pending[next] == 0) order.push_back(next);
    }
  }
  if ((int)order.size() != n) {
    for (int node = 0; node < n; node++)
      if (pending[node] > 0) {
        loop_node = node;
        throw Failure("combinational loop through node index " + std::to_string(node));
      }
  }
  rank.assign(n, 0);
  for (int i = 0; i < n; i++) rank[order[i]] = i;
  max_level = 0;
  for (int value : level) max_level = std::max(max_level, value);
}

namespace {

std::vector<std::string> split(const std::string& line) {
  std::vector<std::string> tokens;
  std::istringstream stream(line);
  std::string token;
  while (stream >> token) tokens.push_back(token);
  return tokens;
}

long parse_int(const std::string& text, const std::string& where) {
  if (text.empty()) throw Failure("empty number in " + where);
  size_t used = 0;
  long value;
  try {
    value = std::stol(text, &used);
  } catch (...) {
    throw Failure("bad number '" + text + "' in " + where);
  }
  if (used != text.size()) throw Failure("bad number '" + text + "' in " + where);
  return value;
}

struct Fields {
  std::map<std::string, std::string> values;
  std::string where;
  const std::string& get(const std::string& key) const {
    auto found = values.find(key);
    if (found == values.end()) throw Failure("missing " + key + "= in " + where);
    return found->second;
  }
};

Fields key_values(const std::vector<std::string>& tokens, size_t first, const std::string& where) {
  Fields fields;
  fields.where = where;
  for (size_t i = first; i < tokens.size(); i++) {
    size_t equal = tokens[i].find('=');
    if (equal == std::string::npos) throw Failure("expected key=value, got '" + tokens[i] + "' in " + where);
    fields.values[tokens[i].substr(0, equal)] = tokens[i].substr(equal + 1);
  }
  return fields;
}

const std::map<std::string, Op> op_by_name = {
    {"const0", OP_CONST0}, {"const1", OP_CONST1}, {"buf", OP_BUF}, {"not", OP_NOT},
    {"and", OP_AND}, {"nand", OP_NAND}, {"or", OP_OR}, {"nor", OP_NOR}, {"xor", OP_XOR},
    {"xnor", OP_XNOR}, {"mux", OP_MUX}, {"ppi", OP_SOURCE}, {"pi", OP_SOURCE}};

}  // namespace

Model read_model(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw Failure("cannot read " + path);
  Model model;
  model.file_sha = sha256_file(path);

  struct RawNode {
    Op op;
    std::vector<long> inputs;
    int line;
  };
  std::map<long, RawNode> raw_nodes;
  std::vector<std::pair<long, std::string>> raw_inputs, raw_outputs;
  struct RawSequential {
    std::vector<std::string> tokens;
    int line;
  };
  std::vector<RawSequential> raw_flops, raw_latches, raw_macros, raw_sites, raw_chains;

  std::string line;
  int number = 0;
  bool header = false;
  while (std::getline(file, line)) {
    number++;
    if (!line.empty() && line.back() == '\r') line.pop_back();
    auto tokens = split(line);
    if (tokens.empty() || tokens[0][0] == '#') continue;
    std::string where = path + ":" + std::to_string(number);
    const std::string& kind = tokens[0];
    if (kind == "model") {
      if (tokens.size() < 4 || tokens[1] != "1") throw Failure("bad model header at " + where);
      model.chip = tokens[2];
      model.netlist_sha = tokens[3];
      header = true;
    } else if (kind == "node") {
      if (tokens.size() < 3) throw Failure("short node line at " + where);
      long id = parse_int(tokens[1], where);
      auto found = op_by_name.find(tokens[2]);
      if (found == op_by_name.end()) throw Failure("unknown op '" + tokens[2] + "' at " + where);
      RawNode node{found->second, {}, number};
      for (size_t i = 3; i < tokens.size(); i++) node.inputs.push_back(parse_int(tokens[i], where));
      size_t count = node.inputs.size();
      bool ok = true;
      switch (node.op) {
        case OP_CONST0: case OP_CONST1: case OP_SOURCE: ok = count == 0; break;
        case OP_BUF: case OP_NOT: ok = count == 1; break;
        case OP_MUX: ok = count == 3; break;
        default: ok = count >= 1;
      }
      if (!ok) throw Failure("op " + tokens[2] + " with " + std::to_string(count) + " inputs at " + where);
      if (!raw_nodes.emplace(id, node).second) throw Failure("node " + tokens[1] + " declared twice at " + where);
    } else if (kind == "pi" || kind == "po") {
      if (tokens.size() != 3) throw Failure("bad " + kind + " line at " + where);
      auto entry = std::make_pair(parse_int(tokens[1], where), tokens[2]);
      (kind == "pi" ? raw_inputs : raw_outputs).push_back(entry);
    } else if (kind == "ff") {
      raw_flops.push_back({tokens, number});
    } else if (kind == "latch") {
      raw_latches.push_back({tokens, number});
    } else if (kind == "macro") {
      raw_macros.push_back({tokens, number});
    } else if (kind == "site") {
      raw_sites.push_back({tokens, number});
    } else if (kind == "chain") {
      raw_chains.push_back({tokens, number});
    } else {
      throw Failure("unknown record '" + kind + "' at " + where);
    }
  }
  if (!header) throw Failure("no model header in " + path);

  // Pi nodes may be declared by their pi line alone
  for (auto& [id, port] : raw_inputs)
    if (!raw_nodes.count(id)) raw_nodes.emplace(id, RawNode{OP_SOURCE, {}, 0});

  std::unordered_map<long, int> index;
  index.reserve(raw_nodes.size() * 2);
  for (auto& [id, node] : raw_nodes) index[id] = (int)index.size();
  auto resolve = [&](long id, const std::string& where) {
    auto found = index.find(id);
    if (found == index.end()) throw Failure("dangling node " + std::to_string(id) + " in " + where);
    return found->second;
  };
  auto resolve_text = [&](const std::string& text, const std::string& where) {
    return resolve(parse_int(text, where), where);
  };

  Graph& graph = model.graph;
  for (auto& [id, node] : raw_nodes) {
    std::vector<int> inputs;
    for (long input : node.inputs) inputs.push_back(resolve(input, path + ":" + std::to_string(node.line)));
    graph.add(node.op, inputs);
  }
  int n = graph.size();
  model.source_kind.assign(n, SOURCE_NONE);
  model.source_index.assign(n, -1);
  auto claim = [&](int node, SourceKind kind, int which, const std::string& where) {
    if (graph.op[node] != OP_SOURCE) throw Failure("state or input node is not a ppi in " + where);
    if (model.source_kind[node] != SOURCE_NONE) throw Failure("ppi claimed twice in " + where);
    model.source_kind[node] = kind;
    model.source_index[node] = which;
  };

  for (auto& [id, port] : raw_inputs) {
    int node = resolve(id, "pi " + port);
    claim(node, SOURCE_INPUT, (int)model.inputs.size(), "pi " + port);
    model.inputs.push_back({node, port});
  }
  for (auto& [id, port] : raw_outputs) model.outputs.push_back({resolve(id, "po " + port), port});

  auto optional_node = [&](const std::string& text, const std::string& where) {
    return text == "none" ? -1 : resolve_text(text, where);
  };
  auto optional_int = [&](const std::string& text, const std::string& where) {
    return text == "-" ? -1 : (int)parse_int(text, where);
  };
  for (auto& raw : raw_flops) {
    std::string where = path + ":" + std::to_string(raw.line);
    if (raw.tokens.size() < 4) throw Failure("short ff line at " + where);
    Fields fields = key_values(raw.tokens, 4, where);
    FlipFlop flop;
    flop.instance = raw.tokens[2];
    flop.q = resolve_text(raw.tokens[3], where);
    flop.clk = resolve_text(fields.get("clk"), where);
    flop.d = resolve_text(fields.get("d"), where);
    flop.scd = resolve_text(fields.get("scd"), where);
    flop.sce = resolve_text(fields.get("sce"), where);
    flop.rb = optional_node(fields.get("rb"), where);
    flop.reset = (int)parse_int(fields.get("reset"), where);
    const std::string& edge = fields.get("edge");
    if (edge != "rise" && edge != "fall") throw Failure("bad edge '" + edge + "' at " + where);
    flop.falling = edge == "fall";
    flop.chain = optional_int(fields.get("chain"), where);
    flop.position = optional_int(fields.get("pos"), where);
    flop.parity = fields.values.count("parity") ? optional_int(fields.get("parity"), where) : 0;
    claim(flop.q, SOURCE_FLOP, (int)model.flops.size(), where);
    model.flops.push_back(flop);
  }
  for (auto& raw : raw_latches) {
    std::string where = path + ":" + std::to_string(raw.line);
    if (raw.tokens.size() < 4) throw Failure("short latch line at " + where);
    Fields fields = key_values(raw.tokens, 4, where);
    Latch latch;
    latch.instance = raw.tokens[2];
    latch.q = resolve_text(raw.tokens[3], where);
    latch.gate = resolve_text(fields.get("gate"), where);
    const std::string& open = fields.get("open");
    if (open != "low" && open != "high") throw Failure("bad open '" + open + "' at " + where);
    latch.open_high = open == "high";
    latch.d = resolve_text(fields.get("d"), where);
    latch.rb = optional_node(fields.get("rb"), where);
    latch.reset = (int)parse_int(fields.get("reset"), where);
    latch.chain = optional_int(fields.get("chain"), where);
    latch.position = optional_int(fields.get("pos"), where);
    claim(latch.q, SOURCE_LATCH, (int)model.latches.size(), where);
    model.latches.push_back(latch);
  }
  for (auto& raw : raw_macros) {
    std::string where = path + ":" + std::to_string(raw.line);
    bool outputs = false;
    for (size_t i = 3; i < raw.tokens.size(); i++) {
      const std::string& token = raw.tokens[i];
      if (token == "in") { outputs = false; continue; }
      if (token == "out") { outputs = true; continue; }
      size_t equal = token.find('=');
      if (equal == std::string::npos) throw Failure("bad macro pin '" + token + "' at " + where);
      int node = resolve_text(token.substr(equal + 1), where);
      if (outputs) {
        claim(node, SOURCE_MACRO, (int)model.macro_outputs.size(), where);
        model.macro_outputs.push_back(node);
      } else {
        model.macro_inputs.push_back(node);
      }
    }
  }
  for (int node = 0; node < n; node++)
    if (graph.op[node] == OP_SOURCE && model.source_kind[node] == SOURCE_NONE) model.source_kind[node] = SOURCE_UNDRIVEN;

  for (auto& raw : raw_sites) {
    std::string where = path + ":" + std::to_string(raw.line);
    if (raw.tokens.size() != 5) throw Failure("bad site line at " + where);
    Site site{raw.tokens[2], resolve_text(raw.tokens[3], where), raw.tokens[4]};
    static const char* kinds[] = {"out", "in", "port", "macro_in", "macro_out"};
    if (std::find(std::begin(kinds), std::end(kinds), site.kind) == std::end(kinds))
      throw Failure("unknown site kind '" + site.kind + "' at " + where);
    if (!model.site_by_name.emplace(site.name, (int)model.sites.size()).second)
      throw Failure("site " + site.name + " declared twice at " + where);
    model.sites.push_back(site);
  }

  for (auto& [id, node] : raw_nodes) model.node_id.push_back(id);
  try {
    graph.finish();
  } catch (const Failure&) {
    throw Failure("combinational loop through node " + std::to_string(model.node_id[graph.loop_node]));
  }

  // Mode and capture inputs by port name
  for (int i = 0; i < (int)model.inputs.size(); i++) {
    const std::string& name = model.inputs[i].name;
    int node = model.inputs[i].node;
    if (name == "core_clk") model.core_clk = node;
    else if (name == "rst_n") model.rst_n = node;
    else if (name == "test_mode") model.test_mode = node;
    else if (name == "scan_en") model.scan_en = node;
    else if (name == "link_clk") model.link_clk = node;
    else if (name == "link_valid" || name == "trig" || name.rfind("link_data[", 0) == 0) model.capture_inputs.push_back(i);
    else throw Failure("unknown core input " + name);
  }
  if (model.core_clk < 0 || model.rst_n < 0 || model.test_mode < 0 || model.scan_en < 0 || model.link_clk < 0)
    throw Failure("model lacks one of core_clk, rst_n, test_mode, scan_en, link_clk");

  // The model's edge is core_clk's, so the pin polarity follows from the clock network
  {
    std::vector<Word> values(n);
    for (int node : graph.order) {
      if (graph.op[node] != OP_SOURCE) {
        values[node] = eval_word(graph, node, values.data());
        continue;
      }
      Word value = word_const(2);
      if (node == model.core_clk) value = {2, 1};
      else if (node == model.test_mode || node == model.scan_en || node == model.rst_n) value = word_const(1);
      else if (node == model.link_clk) value = word_const(0);
      else if (model.source_kind[node] == SOURCE_LATCH) value = word_const(1);
      values[node] = value;
    }
    for (auto& flop : model.flops) {
      Word clock = values[flop.clk];
      bool follows = (clock.zero & 3) == 1 && (clock.one & 3) == 2;
      bool inverts = (clock.one & 3) == 1 && (clock.zero & 3) == 2;
      if (!follows && !inverts) throw Failure("clock pin of flop " + flop.instance + " does not follow core_clk");
      flop.pin_falling = flop.falling != inverts;
    }
  }

  // Chains
  std::map<int, Chain> chains;
  for (auto& raw : raw_chains) {
    std::string where = path + ":" + std::to_string(raw.line);
    auto& t = raw.tokens;
    if (t.size() != 12 || t[2] != "length" || t[4] != "latency" || t[6] != "in" || t[8] != "out" || t[10] != "out_parity")
      throw Failure("bad chain line at " + where);
    int index = (int)parse_int(t[1], where);
    Chain chain;
    chain.length = (int)parse_int(t[3], where);
    chain.latency = (int)parse_int(t[5], where);
    chain.in_port = t[7];
    chain.out_port = t[9];
    chain.out_parity = (int)parse_int(t[11], where);
    for (auto& port : model.inputs) if (port.name == chain.in_port) chain.in_node = port.node;
    for (auto& port : model.outputs) if (port.name == chain.out_port) chain.out_node = port.node;
    if (chain.in_node < 0 || chain.out_node < 0) throw Failure("chain ports not found at " + where);
    chain.cells.assign(chain.length, -1);
    if (!chains.emplace(index, chain).second) throw Failure("chain declared twice at " + where);
  }
  for (auto& [index, chain] : chains) {
    if (index != (int)model.chains.size()) throw Failure("chains are not numbered from 0");
    model.chains.push_back(chain);
  }
  for (int i = 0; i < (int)model.flops.size(); i++) {
    const FlipFlop& flop = model.flops[i];
    if (flop.chain < 0) continue;
    if (flop.chain >= (int)model.chains.size()) throw Failure("flop " + flop.instance + " on an undeclared chain");
    Chain& chain = model.chains[flop.chain];
    if (flop.position < 0 || flop.position >= chain.length || chain.cells[flop.position] >= 0)
      throw Failure("flop " + flop.instance + " has a bad or repeated chain position");
    chain.cells[flop.position] = i;
  }
  for (int c = 0; c < (int)model.chains.size(); c++)
    for (int cell : model.chains[c].cells)
      if (cell < 0) throw Failure("chain " + std::to_string(c) + " has a missing position");
  return model;
}

std::vector<Fault> read_faults(const std::string& path, const Model& model) {
  std::ifstream file(path);
  if (!file) throw Failure("cannot read " + path);
  std::vector<Fault> faults;
  std::unordered_map<std::string, int> by_id;
  std::vector<int> member_count;
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    number++;
    if (!line.empty() && line.back() == '\r') line.pop_back();
    auto tokens = split(line);
    if (tokens.empty() || tokens[0][0] == '#') continue;
    std::string where = path + ":" + std::to_string(number);
    if (tokens[0] == "fault") {
      if (tokens.size() != 7) throw Failure("bad fault line at " + where);
      Fault fault;
      fault.id = tokens[1];
      fault.site = tokens[2];
      fault.stuck = (int)parse_int(tokens[3], where);
      if (fault.stuck != 0 && fault.stuck != 1) throw Failure("bad stuck value at " + where);
      fault.given = tokens[4];
      if (fault.given != "-" && fault.given != "TI" && fault.given != "UU")
        throw Failure("unexpected class '" + fault.given + "' at " + where);
      fault.unit = tokens[5];
      fault.members = (int)parse_int(tokens[6], where);
      auto site = model.site_by_name.find(fault.site);
      if (site == model.site_by_name.end()) throw Failure("fault on unknown site " + fault.site + " at " + where);
      fault.node = model.sites[site->second].node;
      fault.site_kind = model.sites[site->second].kind;
      if (!by_id.emplace(fault.id, (int)faults.size()).second) throw Failure("fault id repeated at " + where);
      faults.push_back(fault);
      member_count.push_back(0);
    } else if (tokens[0] == "member") {
      if (tokens.size() != 4) throw Failure("bad member line at " + where);
      auto found = by_id.find(tokens[1]);
      if (found == by_id.end()) throw Failure("member of unknown fault at " + where);
      member_count[found->second]++;
    } else if (tokens[0] == "faults") {
      continue;
    } else {
      throw Failure("unknown record '" + tokens[0] + "' at " + where);
    }
  }
  for (size_t i = 0; i < faults.size(); i++)
    if (member_count[i] != 0 && member_count[i] != faults[i].members)
      throw Failure("fault " + faults[i].id + " lists " + std::to_string(member_count[i]) + " members, not " +
                    std::to_string(faults[i].members));
  return faults;
}

// SHA-256 (FIPS 180-4)
std::string sha256_file(const std::string& path) {
  static const uint32_t k[64] = {
      0x428a2f98, 0x71374491, 0xb5c0fbcf, 0xe9b5dba5, 0x3956c25b, 0x59f111f1, 0x923f82a4, 0xab1c5ed5,
      0xd807aa98, 0x12835b01, 0x243185be, 0x550c7dc3, 0x72be5d74, 0x80deb1fe, 0x9bdc06a7, 0xc19bf174,
      0xe49b69c1, 0xefbe4786, 0x0fc19dc6, 0x240ca1cc, 0x2de92c6f, 0x4a7484aa, 0x5cb0a9dc, 0x76f988da,
      0x983e5152, 0xa831c66d, 0xb00327c8, 0xbf597fc7, 0xc6e00bf3, 0xd5a79147, 0x06ca6351, 0x14292967,
      0x27b70a85, 0x2e1b2138, 0x4d2c6dfc, 0x53380d13, 0x650a7354, 0x766a0abb, 0x81c2c92e, 0x92722c85,
      0xa2bfe8a1, 0xa81a664b, 0xc24b8b70, 0xc76c51a3, 0xd192e819, 0xd6990624, 0xf40e3585, 0x106aa070,
      0x19a4c116, 0x1e376c08, 0x2748774c, 0x34b0bcb5, 0x391c0cb3, 0x4ed8aa4a, 0x5b9cca4f, 0x682e6ff3,
      0x748f82ee, 0x78a5636f, 0x84c87814, 0x8cc70208, 0x90befffa, 0xa4506ceb, 0xbef9a3f7, 0xc67178f2};
  uint32_t h[8] = {0x6a09e667, 0xbb67ae85, 0x3c6ef372, 0xa54ff53a, 0x510e527f, 0x9b05688c, 0x1f83d9ab, 0x5be0cd19};
  auto rotate = [](uint32_t x, int n) { return (x >> n) | (x << (32 - n)); };
  auto block = [&](const unsigned char* data) {
    uint32_t w[64];
    for (int i = 0; i < 16; i++)
      w[i] = (uint32_t)data[4 * i] << 24 | (uint32_t)data[4 * i + 1] << 16 | (uint32_t)data[4 * i + 2] << 8 | data[4 * i + 3];
    for (int i = 16; i < 64; i++) {
      uint32_t s0 = rotate(w[i - 15], 7) ^ rotate(w[i - 15], 18) ^ (w[i - 15] >> 3);
      uint32_t s1 = rotate(w[i - 2], 17) ^ rotate(w[i - 2], 19) ^ (w[i - 2] >> 10);
      w[i] = w[i - 16] + s0 + w[i - 7] + s1;
    }
    uint32_t a = h[0], b = h[1], c = h[2], d = h[3], e = h[4], f = h[5], g = h[6], hh = h[7];
    for (int i = 0; i < 64; i++) {
      uint32_t t1 = hh + (rotate(e, 6) ^ rotate(e, 11) ^ rotate(e, 25)) + ((e & f) ^ (~e & g)) + k[i] + w[i];
      uint32_t t2 = (rotate(a, 2) ^ rotate(a, 13) ^ rotate(a, 22)) + ((a & b) ^ (a & c) ^ (b & c));
      hh = g; g = f; f = e; e = d + t1; d = c; c = b; b = a; a = t1 + t2;
    }
    h[0] += a; h[1] += b; h[2] += c; h[3] += d; h[4] += e; h[5] += f; h[6] += g; h[7] += hh;
  };
  std::ifstream file(path, std::ios::binary);
  if (!file) throw Failure("cannot read " + path);
  std::vector<unsigned char> data((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());
  uint64_t bits = (uint64_t)data.size() * 8;
  data.push_back(0x80);
  while (data.size() % 64 != 56) data.push_back(0);
  for (int i = 7; i >= 0; i--) data.push_back((unsigned char)(bits >> (8 * i)));
  for (size_t offset = 0; offset < data.size(); offset += 64) block(data.data() + offset);
  char text[65];
  for (int i = 0; i < 8; i++) snprintf(text + 8 * i, 9, "%08x", h[i]);
  return std::string(text, 64);
}
