// Slot model of the tag arithmetic, which judges tag rules against unbounded tags, where
// a service makes a tag the larger of the tag and the virtual time, plus the increment
//
//   g++ -O2 -o build/tag_study model/tag_study.cpp
//   build/tag_study case RULE [WIDTH] [PARAMETER]
//   build/tag_study random RULE WIDTH PARAMETER CONFIGS VOQS PORTS LIMITED
#include <algorithm>
#include <climits>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

typedef long long tag_t;

const int PORTS = 32;

// unbounded: tags compared plainly; shifted: the same with the rotating pointer one slot
// ahead; serial: W-bit leads as serial numbers; output_cap: serial, with a served VOQ's
// new lead held within PARAMETER of its output's smallest key; compressed: unbounded,
// with every gap wider than PARAMETER between backlogged tags closed after each commit;
// closing: W-bit leads held between 0 and 2^W - 1 and compared plainly, where each
// commit also closes the lowest gap of two or more empty bins of PARAMETER
enum Rule { UNBOUNDED, SHIFTED, SERIAL, OUTPUT_CAP, COMPRESSED, CLOSING };

struct Operand {
  bool valid;
  tag_t key;
  int rank;
  int index;
};

struct Arrival {
  int input;
  int output;
};

struct Scheduler {
  Rule rule;
  int width;
  tag_t parameter;
  int increment[PORTS][PORTS];
  long backlog[PORTS][PORTS];
  tag_t tag[PORTS][PORTS];
  tag_t virtual_time;
  bool grant_valid[PORTS];
  int grant_output[PORTS];
  long grants[PORTS][PORTS];
  tag_t output_smallest[PORTS];
  bool output_backlogged[PORTS];
  tag_t largest_spread;
  int slot;
  int bin_pointer;
  long closings;
  tag_t lowest = 0, highest = 0;
  long top_clamps = 0, bottom_clamps = 0;

  Scheduler(Rule r, int w, tag_t p) : rule(r), width(w), parameter(p) {
    memset(backlog, 0, sizeof(backlog));
    memset(tag, 0, sizeof(tag));
    memset(grant_valid, 0, sizeof(grant_valid));
    memset(grants, 0, sizeof(grants));
    memset(output_backlogged, 0, sizeof(output_backlogged));
    for (int i = 0; i < PORTS; i++)
      for (int j = 0; j < PORTS; j++) increment[i][j] = 32;
    virtual_time = 0;
    largest_spread = 0;
    slot = 0;
    bin_pointer = 1;
    closings = 0;
  }

  bool wbit() const { return rule == SERIAL || rule == OUTPUT_CAP; }
  tag_t highest_lead() const { return range() - 1; }
  tag_t range() const { return tag_t(1) << width; }
  tag_t half() const { return tag_t(1) << (width - 1); }
  tag_t wrap(tag_t value) const { return value & (range() - 1); }

  bool before(const Operand& a, const Operand& b) const {
    if (wbit()) {
      tag_t difference = wrap(a.key - b.key);
      if (difference == 0 || difference == half()) return a.rank < b.rank;
      return difference > half();
    }
    if (a.key != b.key) return a.key < b.key;
    return a.rank < b.rank;
  }

  Operand reduce(Operand* leaves) const {
    Operand level[PORTS];
    memcpy(level, leaves, sizeof(level));
    for (int count = PORTS / 2; count >= 1; count /= 2)
      for (int k = 0; k < count; k++) {
        const Operand& left = level[2 * k];
        const Operand& right = level[2 * k + 1];
        level[k] = (right.valid && (!left.valid || before(right, left))) ? right : left;
      }
    return level[0];
  }

  // W-bit rules hold leads, the others unbounded tags
  tag_t key(int i, int j) const { return (wbit() || rule == CLOSING) ? tag[i][j] : tag[i][j] - virtual_time; }

  void run(const std::vector<Arrival>& arrivals, bool count) {
    tag_t next[PORTS][PORTS];
    memcpy(next, tag, sizeof(next));

    // services of the previous slot's grants
    for (int i = 0; i < PORTS; i++) {
      if (!grant_valid[i]) continue;
      int j = grant_output[i];
      backlog[i][j]--;
      if (rule == CLOSING) {
        next[i][j] = std::min(tag[i][j] + increment[i][j], highest_lead());
        if (tag[i][j] + increment[i][j] > highest_lead()) top_clamps++;
        continue;
      }
      if (!wbit()) {
        next[i][j] = std::max(tag[i][j], virtual_time) + increment[i][j];
        continue;
      }
      next[i][j] = wrap(tag[i][j] + increment[i][j]);
      if (rule == OUTPUT_CAP && output_backlogged[j]) {
        tag_t above = wrap(next[i][j] - output_smallest[j]);
        if (above > parameter && above < half() + parameter) next[i][j] = wrap(output_smallest[j] + parameter);
      }
    }
    for (const Arrival& a : arrivals) backlog[a.input][a.output]++;

    // three iterations
    bool request[PORTS][PORTS];
    for (int i = 0; i < PORTS; i++)
      for (int j = 0; j < PORTS; j++) request[i][j] = backlog[i][j] > 0;
    int input_match[PORTS];
    int output_match[PORTS];
    int output_grant[PORTS];
    for (int k = 0; k < PORTS; k++) input_match[k] = output_match[k] = -1;
    int pointer = (slot + (rule == SHIFTED ? 1 : 0)) % PORTS;
    tag_t smallest = LLONG_MAX;
    for (int iteration = 0; iteration < 3; iteration++) {
      for (int j = 0; j < PORTS; j++) {
        output_grant[j] = -1;
        if (output_match[j] >= 0) continue;
        Operand leaves[PORTS];
        for (int i = 0; i < PORTS; i++)
          leaves[i] = {input_match[i] < 0 && request[i][j], key(i, j), i ^ ((pointer + j) % PORTS), i};
        Operand root = reduce(leaves);
        if (iteration == 0) {
          output_backlogged[j] = root.valid;
          output_smallest[j] = root.key;
          if (root.valid && root.key < smallest) smallest = root.key;
        }
        if (root.valid) output_grant[j] = root.index;
      }
      for (int i = 0; i < PORTS; i++) {
        if (input_match[i] >= 0) continue;
        Operand leaves[PORTS];
        for (int j = 0; j < PORTS; j++)
          leaves[j] = {output_grant[j] == i, key(i, j), j ^ ((pointer + i) % PORTS), j};
        Operand chosen = reduce(leaves);
        if (chosen.valid) {
          input_match[i] = chosen.index;
          output_match[chosen.index] = i;
        }
      }
    }

    // commit
    tag_t step = smallest == LLONG_MAX ? 1 : std::max<tag_t>(1, smallest);
    // closing: bins that hold a lead or a pending update, and the lowest occupied bin
    // with two or more empty bins right below it, above the bin of the step
    const tag_t bins = range() / parameter;
    tag_t next_bin = bins;
    tag_t closed_bins = 0;
    if (rule == CLOSING) {
      std::vector<bool> occupied(bins, false);
      for (tag_t bin = 0; bin <= step / parameter; bin++) occupied[bin] = true;
      for (int i = 0; i < PORTS; i++)
        for (int j = 0; j < PORTS; j++) {
          occupied[tag[i][j] / parameter] = true;
          occupied[next[i][j] / parameter] = true;
        }
      tag_t run = 0;
      for (tag_t bin = 0; bin < bins; bin++) {
        if (!occupied[bin]) {
          run++;
          continue;
        }
        if (run >= 2) {
          next_bin = bin;
          closed_bins = run - 1;
          break;
        }
        run = 0;
      }
    }
    for (int i = 0; i < PORTS; i++)
      for (int j = 0; j < PORTS; j++) {
        if (rule == CLOSING) {
          tag_t base = next[i][j];
          tag_t shift = base / parameter >= next_bin ? closed_bins * parameter : 0;
          tag_t lead = base - step - shift;
          if (request[i][j] && lead < 0) bottom_clamps++;
          next[i][j] = std::max<tag_t>(lead, 0);
          continue;
        }
        if (!wbit()) {
          if (!request[i][j] && next[i][j] - virtual_time < step) next[i][j] = virtual_time + step;
          continue;
        }
        tag_t base = next[i][j];
        tag_t difference = base - step;
        bool behind = difference < 0 || base >= half();
        if (request[i][j]) next[i][j] = wrap(difference);
        else next[i][j] = behind ? 0 : difference;
      }
    virtual_time += step;
    memcpy(tag, next, sizeof(next));
    if (rule == COMPRESSED) compress();
    if (rule == CLOSING) {
      if (closed_bins > 0) closings++;
      measure_spread();
    }

    for (int i = 0; i < PORTS; i++) {
      grant_valid[i] = input_match[i] >= 0;
      grant_output[i] = input_match[i];
      if (grant_valid[i] && count) grants[i][input_match[i]]++;
    }
    slot++;
  }

  // spread of backlogged leads, read as signed numbers
  void measure_spread() {
    tag_t low = LLONG_MAX, high = LLONG_MIN;
    for (int i = 0; i < PORTS; i++)
      for (int j = 0; j < PORTS; j++)
        if (backlog[i][j] > 0) {
          tag_t value = tag[i][j];
          low = std::min(low, value);
          high = std::max(high, value);
        }
    if (low != LLONG_MAX) largest_spread = std::max(largest_spread, high - low);
    if (low != LLONG_MAX) lowest = std::min(lowest, low), highest = std::max(highest, high);
  }

  // closes every gap wider than the parameter between neighbouring backlogged tags
  void compress() {
    std::vector<std::pair<tag_t, int>> sorted;
    for (int i = 0; i < PORTS; i++)
      for (int j = 0; j < PORTS; j++)
        if (backlog[i][j] > 0) sorted.push_back({tag[i][j], i * PORTS + j});
    if (sorted.empty()) return;
    std::sort(sorted.begin(), sorted.end());
    tag_t shift = 0;
    for (size_t k = 1; k < sorted.size(); k++) {
      tag_t gap = sorted[k].first - sorted[k - 1].first;
      if (gap > parameter) shift += gap - parameter;
      tag[sorted[k].second / PORTS][sorted[k].second % PORTS] -= shift;
    }
    largest_spread = std::max(largest_spread, sorted.back().first - shift - sorted[0].first);
  }
};

Rule parse_rule(const char* name) {
  std::string text(name);
  if (text == "unbounded") return UNBOUNDED;
  if (text == "shifted") return SHIFTED;
  if (text == "serial") return SERIAL;
  if (text == "output_cap") return OUTPUT_CAP;
  if (text == "compressed") return COMPRESSED;
  if (text == "closing") return CLOSING;
  fprintf(stderr, "unknown rule %s\n", name);
  exit(2);
}

// Inputs 1 and 10 send to outputs 7 and 20 every slot, input 4 to 7 and 20 in turn, with
// increments 255 at (1,7), 32 at (4,7) and 128 at (4,20) and (10,20); grants are counted
// over the 2,400 slots from the 600th.
void run_case(Rule rule, int width, tag_t parameter) {
  Scheduler s(rule, width, parameter);
  s.increment[1][7] = 255;
  s.increment[4][7] = 32;
  s.increment[4][20] = 128;
  s.increment[10][20] = 128;
  for (int n = 0; n < 3000; n++) {
    std::vector<Arrival> arrivals = {{1, 7}, {10, 20}, {4, n % 2 == 0 ? 7 : 20}};
    s.run(arrivals, n >= 600);
  }
  printf("(1,7) %ld  (4,7) %ld  (4,20) %ld  (10,20) %ld", s.grants[1][7], s.grants[4][7], s.grants[4][20],
         s.grants[10][20]);
  if (rule == COMPRESSED || rule == CLOSING) printf("  spread %lld", s.largest_spread);
  if (rule == CLOSING) printf("  held at the top %ld, at the bottom %ld", s.top_clamps, s.bottom_clamps);
  printf("\n");
}

// Inputs 0 and 1 send to output 0 at increments 1 and 2, inputs 2 and 3 to output 1 at
// 128 and 255, all never empty, and input 4 sends one cell at increment 32 to output 0
// every 100 slots. Prints how many of those 100 cells waited more than 100 slots, and
// the longest wait.
void run_waits(Rule rule, int width, tag_t parameter) {
  Scheduler s(rule, width, parameter);
  s.increment[0][0] = 1;
  s.increment[1][0] = 2;
  s.increment[2][1] = 128;
  s.increment[3][1] = 255;
  for (int i = 0; i < 4; i++) s.backlog[i][i / 2] = 1L << 40;
  long granted = 0;
  int arrival_slot = -1;
  int long_waits = 0;
  int longest = 0;
  int cells = 0;
  for (int n = 0; n < 100 * 101 + 2000 && cells <= 100; n++) {
    std::vector<Arrival> arrivals;
    if (n % 100 == 0 && arrival_slot < 0 && cells < 100) {
      arrivals.push_back({4, 0});
      arrival_slot = n;
    }
    s.run(arrivals, true);
    if (arrival_slot >= 0 && s.grants[4][0] > granted) {
      int wait = n - arrival_slot;
      granted = s.grants[4][0];
      if (wait > 100) long_waits++;
      longest = std::max(longest, wait);
      arrival_slot = -1;
      cells++;
    }
  }
  printf("%d of %d cells waited more than 100 slots, longest %d\n", long_waits, cells, longest);
}

struct Voq {
  int input;
  int output;
  int increment;
  double rate;  // arrivals a slot, or 0 for a queue that never empties
};

std::vector<Voq> random_voqs(unsigned seed, int count, int ports, bool limited) {
  std::mt19937 random(seed);
  std::vector<Voq> voqs;
  std::vector<bool> used(PORTS * PORTS, false);
  while ((int)voqs.size() < count) {
    int i = random() % ports;
    int j = random() % ports;
    if (used[i * PORTS + j]) continue;
    used[i * PORTS + j] = true;
    int increment = 1 + random() % 255;
    double rate = 0;
    if (limited && random() % 4 == 0) rate = 0.05 + (random() % 100) / 400.0;
    voqs.push_back({i, j, increment, rate});
  }
  return voqs;
}

long clamps[2];

std::vector<long> run_random(Rule rule, int width, tag_t parameter, const std::vector<Voq>& voqs, unsigned seed,
                             tag_t* spread) {
  Scheduler* s = new Scheduler(rule, width, parameter);
  for (const Voq& v : voqs) {
    s->increment[v.input][v.output] = v.increment;
    if (v.rate == 0) s->backlog[v.input][v.output] = 1L << 40;
  }
  std::mt19937 random(seed * 7 + 1);
  std::uniform_real_distribution<double> uniform(0, 1);
  for (int n = 0; n < 5000; n++) {
    std::vector<Arrival> arrivals;
    std::vector<bool> sent(PORTS, false);
    for (const Voq& v : voqs) {
      double draw = uniform(random);
      if (v.rate > 0 && draw < v.rate && !sent[v.input]) {
        sent[v.input] = true;
        arrivals.push_back({v.input, v.output});
      }
    }
    s->run(arrivals, n >= 1000);
  }
  std::vector<long> result;
  for (const Voq& v : voqs) result.push_back(s->grants[v.input][v.output]);
  *spread = std::max(*spread, s->largest_spread);
  clamps[0] += s->top_clamps;
  clamps[1] += s->bottom_clamps;
  delete s;
  return result;
}

// Mean distance of each VOQ's share from its share under unbounded tags, in ports, over
// 4,000 slots after 1,000 of warm-up, and the largest distance among VOQs that hold more
// than 5% of a port under unbounded tags, relative to that share.
void run_study(Rule rule, int width, tag_t parameter, int configs, int count, int ports, bool limited) {
  double total = 0;
  double worst_relative = 0;
  long voq_count = 0;
  tag_t spread = 0;
  const double window = 4000;
  for (int k = 0; k < configs; k++) {
    std::vector<Voq> voqs = random_voqs(1000 + k, count, ports, limited);
    tag_t unused = 0;
    std::vector<long> reference = run_random(UNBOUNDED, width, parameter, voqs, 1000 + k, &unused);
    std::vector<long> result = run_random(rule, width, parameter, voqs, 1000 + k, &spread);
    for (size_t v = 0; v < voqs.size(); v++) {
      double distance = std::fabs(double(result[v] - reference[v]));
      total += distance / window;
      voq_count++;
      if (reference[v] > 0.05 * window) worst_relative = std::max(worst_relative, distance / reference[v]);
    }
  }
  printf("mean %.4f of a port, worst %.2f of a share", total / voq_count, worst_relative);
  if (rule == COMPRESSED || rule == CLOSING) printf(", spread %lld", spread);
  if (rule == CLOSING) printf(", held at the top %ld, at the bottom %ld", clamps[0], clamps[1]);
  printf("\n");
}

int main(int argc, char** argv) {
  if (argc >= 3 && std::string(argv[1]) == "case") {
    int width = argc > 3 ? atoi(argv[3]) : 10;
    tag_t parameter = argc > 4 ? atoll(argv[4]) : 256;
    run_case(parse_rule(argv[2]), width, parameter);
    return 0;
  }
  if (argc >= 3 && std::string(argv[1]) == "waits") {
    int width = argc > 3 ? atoi(argv[3]) : 10;
    tag_t parameter = argc > 4 ? atoll(argv[4]) : 256;
    run_waits(parse_rule(argv[2]), width, parameter);
    return 0;
  }
  if (argc == 9 && std::string(argv[1]) == "random") {
    run_study(parse_rule(argv[2]), atoi(argv[3]), atoll(argv[4]), atoi(argv[5]), atoi(argv[6]), atoi(argv[7]),
              atoi(argv[8]) != 0);
    return 0;
  }
  fprintf(stderr, "usage: tag_study case RULE [WIDTH] [PARAMETER] | random RULE WIDTH PARAMETER CONFIGS VOQS PORTS LIMITED\n");
  return 2;
}
