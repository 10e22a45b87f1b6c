// Serial reference model
#include "ref_model.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <sstream>

namespace ref {

namespace {

constexpr int kSeqModulo = 512;
constexpr int kStartModulo = 16384;
constexpr int kMaxEnvelopeQuanta = 511;
constexpr int kMaxEnvelopeFrames = 15;
constexpr int kNumLlids = 1024;
constexpr int kPrintLimit = 20;
constexpr int64_t kKeepHistory = 4096;

// A FIFO entry is written within a few blocks of the block that carries its
// last number, so that block is among the last sent or is the next one
constexpr int64_t kWriteWindow = 32;
constexpr size_t kKeepReads = 2048;

int64_t floor_mod(int64_t value, int64_t modulo) {
  int64_t result = value % modulo;
  return result < 0 ? result + modulo : result;
}

}  // namespace

int frame_quanta(const Config &config, int length) {
  int bytes = length + config.frame_overhead;
  return (bytes + config.quantum_bytes - 1) / config.quantum_bytes;
}

void PortModel::violation(int64_t t_ps, const std::string &text) {
  violations_++;
  std::ostringstream line;
  line << "port " << port_ << " at " << t_ps / 1000 << " ns: " << text;
  messages_.push_back(line.str());
  if (!quiet_ && violations_ <= kPrintLimit) {
    std::printf("REF ERROR %s\n", line.str().c_str());
    std::fflush(stdout);
  }
}

void PortModel::descriptor_sent(int seq, int llid, int length, int flags,
                                bool is_idle, int64_t t_ps) {
  if (is_idle) return;

  Descriptor descriptor;
  descriptor.seq = seq & (kSeqModulo - 1);
  descriptor.llid = llid;
  descriptor.length = length;
  descriptor.flags = flags;
  descriptor.quanta = frame_quanta(config_, length);
  descriptor.sent_ps = t_ps;
  descriptor.unsure = counters_frozen_;

  // A zero length is a format error that the FPGA must report as a drop
  if (length == 0) {
    descriptor.corrupted = true;
    stats_[kCorrupted]++;
  }

  int64_t index = base_ + static_cast<int64_t>(sent_.size());
  sent_.push_back(descriptor);
  by_llid_[llid].push_back(index);
  outstanding_++;
  stats_[kSent]++;
  if (llid >= 0 && llid < kNumLlids) tallies_[llid].sent++;

  // Trim resolved history
  while (static_cast<int64_t>(sent_.size()) > kKeepHistory &&
         sent_.front().state != State::Outstanding) {
    sent_.pop_front();
    base_++;
  }
}

void PortModel::descriptor_corrupted(int seq) {
  int64_t next = base_ + static_cast<int64_t>(sent_.size());
  int64_t index = find_seq(seq, std::max(base_, next - kSeqModulo), next - 1);
  if (index < 0) {
    violation(0, "damaged block reported for seq " + std::to_string(seq) +
                     " that was never sent");
    return;
  }
  Descriptor &descriptor = sent_[index - base_];
  descriptor.damaged = true;
  if (!descriptor.corrupted) {
    descriptor.corrupted = true;
    stats_[kCorrupted]++;
  }
}

void PortModel::realtime(int64_t rt_x65536) {
  rt_ = static_cast<double>(rt_x65536) / 65536.0;
  have_rt_ = true;
}

void PortModel::rebase() {
  channels_[0].valid = false;
  channels_[1].valid = false;
}

void PortModel::link_event(bool down, int64_t t_ps) {
  (void)t_ps;
  if (down) relock_pending_ = true;
  link_down_ = down;
}

// Clear the counters at the assertion, and doubt whatever is still waiting or
// resolved before the release
void PortModel::counters_reset(bool open) {
  counters_frozen_ = open;
  if (!open) return;
  for (LlidTally &tally : tallies_) {
    int64_t sent = tally.sent;
    tally = LlidTally();
    tally.sent = sent;
  }
  for (Descriptor &descriptor : sent_) {
    if (descriptor.state == State::Outstanding) descriptor.unsure = true;
  }
}

void PortModel::tally_delivered(const Descriptor &descriptor) {
  if (descriptor.llid < 0 || descriptor.llid >= kNumLlids) return;
  LlidTally &tally = tallies_[descriptor.llid];
  if (descriptor.unsure || counters_frozen_) {
    tally.unsure++;
    tally.unsure_quanta += descriptor.quanta;
  } else {
    tally.delivered++;
    tally.quanta += descriptor.quanta;
  }
}

void PortModel::drop(int64_t index, DropKind kind) {
  Descriptor &descriptor = sent_[index - base_];
  descriptor.state = State::Dropped;
  outstanding_--;
  stats_[kDropped]++;

  // Tally the drop as the device may have counted it
  if (descriptor.llid < 0 || descriptor.llid >= kNumLlids) return;
  LlidTally &tally = tallies_[descriptor.llid];
  if (descriptor.unsure || counters_frozen_) {
    tally.unsure++;
    tally.unsure_quanta += descriptor.quanta;
  } else if (kind == DropKind::Format) {
    tally.format++;
    if (!relock_pending_) tally.format_quiet++;
  } else if (kind == DropKind::Refused) {
    tally.refused++;
    if (!relock_pending_) tally.refused_quiet++;
  } else if (kind == DropKind::Flushed && descriptor.length == 0) {
    // A zero length counts as such even when a flush drops it from the FIFO
    tally.format++;
  } else if (kind == DropKind::Flushed) {
    tally.flushed++;
    tally.flushed_quanta += descriptor.quanta;
  }
}

// Latest index in [lowest, highest] whose descriptor carries this seq
int64_t PortModel::find_seq(int seq, int64_t lowest, int64_t highest) const {
  for (int64_t index = highest; index >= lowest && index >= base_; index--) {
    if (sent_[index - base_].seq == seq) return index;
  }
  return -1;
}

void PortModel::record(int llid, int channel, int start, int length, int count,
                       int64_t t_ps) {
  stats_[kRecords]++;
  stats_[kLastRecordPs] = t_ps;
  std::ostringstream what;
  what << "record llid " << llid << " ch " << channel << " start " << start
       << " length " << length << " count " << count;

  // Check field ranges
  if (llid < 0 || llid >= kNumLlids || channel < 0 || channel > 1 ||
      length < 1 || length > kMaxEnvelopeQuanta || count < 1 ||
      count > kMaxEnvelopeFrames) {
    violation(t_ps, what.str() + ": field out of range");
    if (channel < 0 || channel > 1) return;
  }

  // Take the next frames of this LLID
  int sum = 0;
  int taken = take_frames(llid, count, t_ps, sum);
  if (taken < count) {
    violation(t_ps, what.str() + ": only " + std::to_string(taken) +
                        " frames of this LLID were waiting");
  } else if (sum != length) {
    violation(t_ps, what.str() + ": its frames need " + std::to_string(sum) +
                        " quanta");
  }

  // Check against real time
  if (!have_rt_) {
    violation(t_ps, what.str() + ": no real time reported before it");
    return;
  }
  int64_t horizon = std::llround(rt_) + config_.commit_lead;
  int64_t offset = floor_mod(start - horizon, kStartModulo);
  if (offset >= kStartModulo / 2) offset -= kStartModulo;
  int64_t start_full = horizon + offset;

  double ahead = static_cast<double>(start_full) - rt_;
  int64_t ahead_floor = static_cast<int64_t>(std::floor(ahead));
  stats_[kMinMarginQuanta] = std::min(stats_[kMinMarginQuanta], ahead_floor);
  stats_[kLastMarginQuanta] = ahead_floor;
  stats_[kMaxStartAheadQuanta] =
      std::max(stats_[kMaxStartAheadQuanta], ahead_floor);
  if (ahead < 0.0) {
    violation(t_ps, what.str() + ": arrived " + std::to_string(-ahead_floor) +
                        " quanta after its start was committed");
  } else if (ahead < config_.mac_lead) {
    violation(t_ps, what.str() + ": arrived " + std::to_string(ahead_floor) +
                        " quanta before its start, inside the MAC's commit lead of " +
                        std::to_string(config_.mac_lead));
  }
  if (ahead > config_.commit_lead + config_.window + config_.tolerance) {
    violation(t_ps, what.str() + ": starts " + std::to_string(ahead_floor) +
                        " quanta ahead of real time, beyond the window");
  }

  // Check the channel's previous envelope
  Channel &lane = channels_[channel];
  if (lane.valid) {
    if (start_full < lane.end) {
      violation(t_ps, what.str() + ": overlaps the previous envelope by " +
                          std::to_string(lane.end - start_full) + " quanta");
    } else if (start_full != lane.end &&
               floor_mod(start_full, config_.payload_quanta) != 0) {
      violation(t_ps, what.str() +
                          ": gap after the previous envelope does not end on a "
                          "codeword payload boundary");
    }
  }
  lane.valid = true;
  lane.end = start_full + length;
}

// Deliver the next frames of an LLID and return how many were waiting
int PortModel::take_frames(int llid, int count, int64_t t_ps,
                           int &sum) {
  int taken = 0;
  sum = 0;
  auto found = by_llid_.find(llid);
  if (found == by_llid_.end()) return 0;
  std::deque<int64_t> &queue = found->second;
  while (!queue.empty() && (queue.front() < base_ ||
                            sent_[queue.front() - base_].state != State::Outstanding)) {
    queue.pop_front();
  }
  for (int64_t index : queue) {
    if (taken >= count) break;
    if (index < base_) continue;
    Descriptor &descriptor = sent_[index - base_];
    if (descriptor.state != State::Outstanding || descriptor.corrupted) continue;
    descriptor.state = State::Delivered;
    outstanding_--;
    stats_[kDelivered]++;
    stats_[kFrames]++;
    sum += descriptor.quanta;
    taken++;
    stats_[kMaxLatencyPs] = std::max(stats_[kMaxLatencyPs], t_ps - descriptor.sent_ps);
    tally_delivered(descriptor);
  }
  return taken;
}

// The MAC's rule: the one descriptor with this number among the 511 sent last
// and the next one to be sent. Descriptor n carries number n modulo 512.
int64_t PortModel::resolve(int seq) const {
  int64_t next = next_index();
  return next - floor_mod(next - seq, kSeqModulo);
}

// The descriptor that a block just received stands for, or -1 if it is too old
int64_t PortModel::recent_or_next(int seq) const {
  int64_t next = next_index();
  int64_t back = floor_mod(next - seq, kSeqModulo);
  return back <= kWriteWindow ? next - back : -1;
}

void PortModel::fifo_write(int address, int kind, int data) {
  mirrored_ = true;
  FifoEntry entry;
  entry.kind = kind;
  if (kind == 1) {
    int first = (data >> 9) & (kSeqModulo - 1);
    int count = data & (kSeqModulo - 1);
    entry.first = first;
    entry.next = (first + count) % kSeqModulo;
    entry.next_index = recent_or_next(entry.next);
    if (entry.next_index >= 0) entry.first_index = entry.next_index - count;
  } else {
    entry.first = data & (kSeqModulo - 1);
    entry.first_index = recent_or_next(entry.first);
    entry.next = kind == 0 ? (entry.first + 1) % kSeqModulo : entry.first;
    entry.next_index = entry.first_index < 0 ? -1
                       : entry.first_index + (kind == 0 ? 1 : 0);
  }
  fifo_[floor_mod(address, kSeqModulo)] = entry;
}

void PortModel::fifo_read(int address) {
  fifo_read_.push_back(fifo_[floor_mod(address, kSeqModulo)]);
  if (fifo_read_.size() > kKeepReads) fifo_read_.pop_front();
}

// The descriptor a notice came from, as enqueue saw it: the last entry read
// that starts at this number, or for a flush notice also the last entry that
// this number follows. Returns -1 if no entry read matches, -2 if the match
// came from an entry the testbench could not place.
int64_t PortModel::fifo_origin(int seq, bool flush) const {
  for (auto entry = fifo_read_.rbegin(); entry != fifo_read_.rend(); ++entry) {
    if (entry->first == seq && (flush || entry->kind != 2))
      return entry->first_index < 0 ? -2 : entry->first_index;
    if (flush && entry->next == seq) return entry->next_index < 0 ? -2 : entry->next_index;
  }
  return -1;
}

// Compare the MAC's resolution with the descriptor the notice came from
bool PortModel::check_origin(int seq, bool flush, int64_t resolved, int64_t t_ps,
                             const std::string &what) {
  if (!mirrored_) return true;
  int64_t origin = fifo_origin(seq, flush);
  int64_t next = next_index();
  if (origin == -1) {
    violation(t_ps, what + ": no descriptor FIFO entry read carries this number");
    return false;
  }
  if (origin == -2) {
    violation(t_ps, what + ": comes from a FIFO entry whose descriptor the testbench cannot place");
    return false;
  }
  stats_[kMaxNoticeAgeSends] = std::max(stats_[kMaxNoticeAgeSends], next - origin);
  if (origin == resolved) return true;
  stats_[kAmbiguousNotices]++;
  violation(t_ps, what + ": ambiguous, it came from the descriptor sent " +
                      std::to_string(next - origin) + " descriptors back, but the MAC resolves it to the one " +
                      (resolved == next ? std::string("it sends next")
                                        : "sent " + std::to_string(next - resolved) + " back"));
  return false;
}

void PortModel::drop_notice(int seq, int count, int64_t t_ps) {
  stats_[kDropNotices]++;
  std::string what = "drop notice seq " + std::to_string(seq) + " count " +
                     std::to_string(count);
  if (count < 1) {
    violation(t_ps, what + ": empty");
    return;
  }

  // Resolve the first number, which must be of a descriptor already sent
  int64_t next = next_index();
  int64_t chosen = resolve(seq);
  check_origin(seq, false, chosen, t_ps, what);
  if (chosen + count > next || chosen < base_) {
    violation(t_ps, what + ": covers descriptors that were never sent");
    return;
  }
  stats_[kMaxNoticeAgePs] =
      std::max(stats_[kMaxNoticeAgePs], t_ps - sent_[chosen - base_].sent_ps);

  // Drop the run, every descriptor of which must still be waiting
  int delivered = 0;
  int dropped = 0;
  for (int64_t index = chosen; index < chosen + count; index++) {
    const Descriptor &descriptor = sent_[index - base_];
    if (descriptor.state == State::Delivered) delivered++;
    if (descriptor.state == State::Dropped) dropped++;
  }
  if (delivered + dropped > 0) {
    violation(t_ps, what + ": covers descriptors that already left or were dropped (" +
                        std::to_string(next - chosen) + " sends back, sent " +
                        std::to_string((t_ps - sent_[chosen - base_].sent_ps) / 1000) +
                        " ns ago, " + std::to_string(delivered) + " delivered, " +
                        std::to_string(dropped) + " dropped)");
  }

  // A run of several is a loss entry, which no LLID counts
  for (int64_t index = chosen; index < chosen + count; index++) {
    const Descriptor &descriptor = sent_[index - base_];
    if (descriptor.state != State::Outstanding) continue;
    DropKind kind = DropKind::Refused;
    if (descriptor.damaged || count > 1) kind = DropKind::Lost;
    else if (descriptor.length == 0) kind = DropKind::Format;
    drop(index, kind);
  }
}

void PortModel::flush_notice(int seq, int64_t t_ps) {
  stats_[kFlushNotices]++;
  std::string what = "flush notice seq " + std::to_string(seq);

  // Resolve the first descriptor kept, which may be the next one sent
  int64_t next = next_index();
  int64_t cut = resolve(seq);
  check_origin(seq, true, cut, t_ps, what);
  if (cut < base_) {
    violation(t_ps, what + ": names a descriptor that was never sent");
    return;
  }
  if (cut < next) {
    const Descriptor &named = sent_[cut - base_];
    stats_[kMaxNoticeAgePs] = std::max(stats_[kMaxNoticeAgePs], t_ps - named.sent_ps);
    if (named.state != State::Outstanding) {
      violation(t_ps, what + ": names a descriptor that already left or was dropped, sent " +
                          std::to_string(next - cut) + " descriptors back");
    }
  }

  if (!link_down_) relock_pending_ = false;

  for (int64_t index = base_; index < cut; index++) {
    const Descriptor &descriptor = sent_[index - base_];
    if (descriptor.state != State::Outstanding) continue;
    drop(index, descriptor.damaged ? DropKind::Lost : DropKind::Flushed);
  }
}

void PortModel::notice(int sub, int seq, int count, int64_t t_ps) {
  stats_[kNotices]++;
  switch (sub) {
    case 0:
      if (seq != 0 || count != 0)
        violation(t_ps, "idle control block with nonzero seq or count");
      break;
    case 1:
      drop_notice(seq, count, t_ps);
      break;
    case 2:
      flush_notice(seq, t_ps);
      break;
    default:
      violation(t_ps, "control block with unknown subtype " + std::to_string(sub));
      break;
  }
}

int PortModel::check_final() {
  if (finalized_) return violations_;
  finalized_ = true;

  for (const Descriptor &descriptor : sent_) {
    if (descriptor.state != State::Outstanding) continue;
    std::string what = "descriptor seq " + std::to_string(descriptor.seq) +
                       " llid " + std::to_string(descriptor.llid);
    if (descriptor.corrupted) {
      violation(stats_[kLastRecordPs],
                "damaged " + what + " was never reported as dropped");
    } else {
      violation(stats_[kLastRecordPs], what + " never left and was not dropped");
    }
  }
  return violations_;
}

int64_t PortModel::stat(int which) const {
  if (which == kOutstanding) return outstanding_;
  if (which == kViolations) return violations_;
  if ((which == kMinMarginQuanta || which == kMaxStartAheadQuanta) &&
      stats_[kRecords] == 0)
    return 0;
  if (which < 0 || which >= kStatCount) return -1;
  return stats_[which];
}

int64_t PortModel::llid_sent(int llid) const {
  if (llid < 0 || llid >= kNumLlids) return -1;
  return tallies_[llid].sent;
}

bool PortModel::llid_range(int llid, int counter, int64_t &low, int64_t &high) const {
  if (llid < 0 || llid >= kNumLlids) return false;
  const LlidTally &tally = tallies_[llid];
  int64_t maybe = tally.flushed + tally.unsure;
  int64_t in_flush = tally.format - tally.format_quiet + tally.refused - tally.refused_quiet;
  switch (counter) {
    case kLlidEnqueued:
    case kLlidGranted:
      low = tally.delivered;
      high = tally.delivered + maybe;
      return true;
    case kLlidQuanta:
      low = tally.quanta;
      high = tally.quanta + tally.flushed_quanta + tally.unsure_quanta;
      return true;
    case kLlidDropped:
      low = tally.format_quiet + tally.refused_quiet;
      high = tally.format + tally.refused + maybe;
      return true;
    case kLlidDropPool:
      low = tally.refused_quiet;
      high = tally.refused + tally.unsure;
      return true;
    case kLlidDropZero:
      low = tally.format_quiet;
      high = tally.format + tally.unsure;
      return true;
    case kLlidDropFlushed:
      low = 0;
      high = in_flush + maybe;
      return true;
    case kLlidDropFifo:
      low = 0;
      high = in_flush + maybe;
      return true;
    case kLlidDropScan:
      low = 0;
      high = maybe;
      return true;
    default:
      return false;
  }
}

void Model::init(int ports, const Config &config) {
  config_ = config;
  ports_.clear();
  for (int index = 0; index < ports; index++) {
    ports_.emplace_back(index, config_);
  }
}

PortModel *Model::port(int index) {
  if (index < 0 || index >= static_cast<int>(ports_.size())) return nullptr;
  return &ports_[index];
}

int Model::errors() const {
  int total = 0;
  for (const PortModel &port : ports_) total += port.violations();
  return total;
}

void Model::set_tolerance(int quanta) {
  config_.tolerance = quanta;
  for (PortModel &port : ports_) port.set_tolerance(quanta);
}

void Model::set_mac_lead(int quanta) {
  config_.mac_lead = quanta;
  for (PortModel &port : ports_) port.set_mac_lead(quanta);
}

void Model::set_quiet(bool quiet) {
  for (PortModel &port : ports_) port.set_quiet(quiet);
}


// Peak-rate shaping

namespace shape {

bool rate_valid(int64_t rate) { return rate >= 1 && rate <= kRateMax; }
bool burst_valid(int burst) { return burst >= 1 && burst <= kBurstMax; }

void reciprocal(int64_t rate, int &exponent, int &mantissa) {
  exponent = 0;
  while ((int64_t(1) << exponent) <= rate) exponent++;
  int64_t numerator = int64_t(1) << (exponent + 10);
  mantissa = static_cast<int>((numerator + rate - 1) / rate);
}

Profile make_profile(int64_t rate, int burst) {
  Profile profile;
  profile.rate = rate;
  profile.burst = burst;
  profile.shaped = true;
  reciprocal(rate, profile.exponent, profile.mantissa);
  return profile;
}

uint32_t weight_word(int weight, int index) {
  int clamped = std::min(std::max(weight, 1), 1023);
  uint32_t bits = static_cast<uint32_t>(index & 63);
  uint32_t even = ((bits >> 0) ^ (bits >> 2) ^ (bits >> 4)) & 1;
  uint32_t odd = ((bits >> 1) ^ (bits >> 3) ^ (bits >> 5)) & 1;
  return static_cast<uint32_t>(clamped ^ 2) | (bits << 10) | (even << 16) | (odd << 17);
}

bool index_good(uint32_t word) {
  uint32_t bits = (word >> 10) & 63;
  uint32_t even = ((bits >> 0) ^ (bits >> 2) ^ (bits >> 4) ^ (word >> 16)) & 1;
  uint32_t odd = ((bits >> 1) ^ (bits >> 3) ^ (bits >> 5) ^ (word >> 17)) & 1;
  return even == 0 && odd == 0;
}

int word_index(uint32_t word) { return static_cast<int>((word >> 10) & 63); }
int word_weight(uint32_t word) { return static_cast<int>((word & 1023) ^ 2); }

Refill refill(const Bucket &bucket, int64_t tick, const Profile &profile,
              bool trusted) {
  Refill result;
  int64_t cap = int64_t(profile.burst) << kFractionBits;

  // An unshaped pass writes a full bucket stamped now
  if (!profile.shaped) {
    result.level = int64_t(kUnshapedQuanta) << kFractionBits;
    result.stamp = static_cast<int>(tick & (kStampTicks - 1));
    return result;
  }

  // An unwritten bucket reads as full and takes no refill. Its stamp must
  // be taken as now, because a stale one would credit time never waited.
  if (!bucket.written) {
    result.level = cap;
    result.stamp = static_cast<int>(tick & (kStampTicks - 1));
    return result;
  }

  result.level = bucket.level;
  result.stamp = bucket.stamp;
  if (!trusted) return result;

  // Clamp the elapsed ticks, then add the exact product
  result.delta = static_cast<int>((tick - bucket.stamp) & (kStampTicks - 1));
  if (result.delta >= kDeltaClamp) {
    result.delta = kDeltaClamp;
    result.late = true;
  }
  result.product = profile.rate * result.delta;
  result.level = std::min(cap, bucket.level + result.product);
  result.stamp = static_cast<int>(tick & (kStampTicks - 1));
  return result;
}

Flags conformance(int64_t total, const Profile &profile, int head_quanta,
                  int second_quanta) {
  Flags flags;
  if (!profile.shaped) {
    flags.above = flags.above_head = flags.above_both = true;
    return flags;
  }
  int64_t cap = int64_t(profile.burst) << kFractionBits;
  int64_t head = int64_t(head_quanta) << kFractionBits;
  int64_t both = head + (int64_t(second_quanta) << kFractionBits);
  flags.above = total > 0;
  flags.above_head = total - head > 0 && cap - head > 0;
  flags.above_both = total - both > 0 && cap - both > 0;
  return flags;
}

int64_t written_level(int64_t total, const Profile &profile, int quanta) {
  if (!profile.shaped) return int64_t(kUnshapedQuanta) << kFractionBits;
  int64_t cap = int64_t(profile.burst) << kFractionBits;
  int64_t taken = int64_t(quanta) << kFractionBits;
  return total > cap ? cap - taken : total - taken;
}

int64_t due_ticks(int64_t level, const Profile &profile) {
  // Shortfall in 2^-6 quanta, rounded up past the level
  int64_t shortfall = (-level >> 6) + 1;
  int64_t scaled = shortfall * profile.mantissa;
  int shift = profile.exponent + 4;
  return (scaled + (int64_t(1) << shift) - 1) >> shift;
}

Slot place(int64_t due, int64_t now) {
  Slot slot;
  if (due - now <= 0) {
    slot.release = now;
    return slot;
  }

  // Level 0 releases at the slot's second tick, the others at its first
  if ((due | 1) - now < 128) {
    slot.level = 0;
    slot.index = static_cast<int>((due >> 1) & 63);
    slot.release = due | 1;
    return slot;
  }
  int64_t first = due & ~int64_t(127);
  if (first - now < 8192) {
    slot.level = 1;
    slot.index = static_cast<int>((due >> 7) & 63);
    slot.release = first;
    return slot;
  }
  first = due & ~int64_t(8191);
  if (first - now < 131072) {
    slot.level = 2;
    slot.index = static_cast<int>((due >> 13) & 15);
    slot.release = first;
    return slot;
  }

  // Beyond the span, wait in the level 2 slot 15 ahead
  slot.level = 2;
  slot.index = static_cast<int>(((now >> 13) + 15) & 15);
  slot.release = ((now >> 13) + 15) << 13;
  return slot;
}

Pass offer(LlidState &state, const Profile &profile, int64_t tick,
           bool trusted, bool fresh, const bool open[2], int weight_quanta) {
  Pass pass;

  // An offer in flight behind a park does nothing
  if (state.parked && !fresh) return pass;
  if (fresh) {
    state.parked = false;
    state.deficit = weight_quanta;
  }

  pass.refill = refill(state.bucket, tick, profile, trusted);
  int64_t total = pass.refill.level;
  int head = state.queue.size() > 0 ? state.queue[0] : 0;
  int second = state.queue.size() > 1 ? state.queue[1] : 0;
  Flags flags = conformance(total, profile, head, second);

  // Channel 0 takes the head, channel 1 the next frame on channel 0's result
  int taken = 0;
  int64_t deficit = state.deficit;
  if (open[0] && head > 0 && deficit > 0 && flags.above) {
    pass.quanta[0] = head;
    deficit -= head;
    taken += head;
    pass.grants++;
  }
  bool channel1_bucket = pass.grants == 1 ? flags.above_head : flags.above;
  int next = pass.grants == 1 ? second : head;
  if (open[1] && next > 0 && deficit > 0 && channel1_bucket) {
    pass.quanta[1] = next;
    deficit -= next;
    taken += next;
    pass.grants++;
  }
  for (int i = 0; i < pass.grants; i++) state.queue.pop_front();
  state.deficit = deficit;

  state.bucket.level = written_level(total, profile, taken);
  state.bucket.stamp = pass.refill.stamp;
  state.bucket.written = true;

  // A shaped LLID left without credit and with frames parks
  if (state.queue.empty()) {
    pass.outcome = Outcome::Drained;
    state.active = false;
  } else if (profile.shaped && state.bucket.level <= 0) {
    pass.outcome = Outcome::Parked;
    state.parked = true;
    int64_t stamp_tick = tick - ((tick - state.bucket.stamp) & (kStampTicks - 1));
    pass.due = stamp_tick + due_ticks(state.bucket.level, profile);
    pass.slot = place(pass.due, tick);
  } else if (state.deficit <= 0) {
    pass.outcome = Outcome::Spent;
    state.deficit += weight_quanta;
  } else {
    pass.outcome = Outcome::Stay;
  }
  return pass;
}

}  // namespace shape

ShapeCheck::ShapeCheck() : llids_(shape::kLlids) {
  for (int number = 1; number < shape::kProfiles; number++) {
    profiles_[number] = shape::make_profile(shape::kRateMax, shape::kBurstMax);
  }
  for (int number = 0; number < shape::kProfiles; number++) {
    previous_[number] = profiles_[number];
    profile_settle_[number] = -1;
  }
}

void ShapeCheck::profile(int number, int64_t rate, int burst, int64_t rt) {
  if (number <= 0 || number >= shape::kProfiles) return;
  if (!shape::rate_valid(rate) || !shape::burst_valid(burst)) return;

  // Bring every LLID of the profile up to now under the old setting
  for (Llid &llid : llids_) {
    if (llid.index == number) advance(llid, rt);
  }
  if (rt >= profile_settle_[number]) previous_[number] = profiles_[number];
  previous_[number].rate = std::max(previous_[number].rate, profiles_[number].rate);
  previous_[number].burst = std::max(previous_[number].burst, profiles_[number].burst);
  profiles_[number] = shape::make_profile(rate, burst);
  profile_settle_[number] = rt + kSettleQuanta;
}

void ShapeCheck::index(int llid_number, int number, int64_t rt) {
  if (llid_number < 0 || llid_number >= shape::kLlids) return;
  Llid &llid = llids_[llid_number];
  advance(llid, rt);
  Setting old = setting(llid, rt);
  llid.loose_rate = old.shaped ? old.rate : -1;
  llid.loose_cap = old.cap;
  llid.index = number & (shape::kProfiles - 1);
  llid.settle_until = rt + kSettleQuanta;
}

void ShapeCheck::flush(int64_t rt) {
  for (Llid &llid : llids_) {
    llid.last_rt = rt;
    llid.full = true;
  }
}

ShapeCheck::Setting ShapeCheck::setting(const Llid &llid, int64_t rt) const {
  const shape::Profile &now = profiles_[llid.index];
  Setting result{now.rate, (int64_t(now.burst) << 19) + now.rate * 128, now.shaped};

  // Take the looser setting while a change may not have landed
  if (rt < profile_settle_[llid.index]) {
    const shape::Profile &old = previous_[llid.index];
    result.shaped = result.shaped && old.shaped;
    result.rate = std::max(result.rate, old.rate);
    result.cap = std::max(result.cap, (int64_t(old.burst) << 19) + old.rate * 128);
  }
  if (rt < llid.settle_until) {
    result.shaped = result.shaped && llid.loose_rate >= 0;
    result.rate = std::max(result.rate, llid.loose_rate);
    result.cap = std::max(result.cap, llid.loose_cap);
  }
  return result;
}

void ShapeCheck::advance(Llid &llid, int64_t rt) {
  int64_t boundary = std::max(llid.settle_until, profile_settle_[llid.index]);
  if (llid.last_rt < boundary && boundary < rt) advance(llid, boundary);
  Setting now = setting(llid, llid.last_rt);
  int64_t elapsed = std::max<int64_t>(rt - llid.last_rt, 0);
  llid.last_rt = std::max(llid.last_rt, rt);

  // An unshaped LLID, and one whose bucket was reset, is full
  if (!now.shaped) {
    llid.full = true;
    return;
  }
  if (llid.full) {
    llid.level = now.cap;
    llid.full = false;
  }
  llid.level = std::min(now.cap, llid.level + now.rate * elapsed);
}

int64_t ShapeCheck::grant(int llid_number, int quanta, int64_t rt) {
  if (llid_number < 0 || llid_number >= shape::kLlids) return 0;
  Llid &llid = llids_[llid_number];
  grants_++;
  advance(llid, rt);
  llid.last_grant_rt = rt;
  if (llid.full) return 0;
  int64_t before = llid.level;
  llid.level -= int64_t(quanta) << 19;
  if (before > 0) return 0;
  return (-before >> 19) + 1;
}

bool ShapeCheck::level_range(int llid_number, int64_t rt, int64_t &low,
                             int64_t &high) const {
  if (llid_number < 0 || llid_number >= shape::kLlids) return false;
  const Llid &llid = llids_[llid_number];
  const shape::Profile &profile = profiles_[llid.index];
  if (!profile.shaped) {
    low = high = int64_t(shape::kUnshapedQuanta) << shape::kFractionBits;
    return true;
  }

  // Full once the rate has covered the burst, two frames and the longest
  // time between trusted refills, 667 ticks
  constexpr int64_t kTwoFrames = 2 * 512;
  constexpr int64_t kRefillGap = 667 * shape::kTickQuanta;
  int64_t idle = llid.last_grant_rt < 0 ? rt : rt - llid.last_grant_rt;
  int64_t needed = ((int64_t(profile.burst) + kTwoFrames) << 19) + profile.rate * kRefillGap;
  high = int64_t(profile.burst) << shape::kFractionBits;
  low = profile.rate * idle >= needed ? high : -(kTwoFrames << shape::kFractionBits);
  return true;
}

void PortModel::shape_profile(int number, int64_t rate, int burst, int64_t rt) {
  shape_.profile(number, rate, burst, rt);
}

void PortModel::shape_index(int llid, int number, int64_t rt) {
  shape_.index(llid, number, rt);
}

void PortModel::shape_grant(int channel, int llid, int quanta, int64_t rt) {
  int64_t over = shape_.grant(llid, quanta, rt);
  if (over == 0) return;
  const shape::Profile &profile = shape_.profile_of(shape_.index_of(llid));
  violation(stats_[kLastRecordPs],
            "channel " + std::to_string(channel) + " granted " + std::to_string(quanta) +
                " quanta of llid " + std::to_string(llid) + " at real time " +
                std::to_string(rt) + " with its bucket " + std::to_string(over) +
                " quanta below zero (rate " + std::to_string(profile.rate) + ", burst " +
                std::to_string(profile.burst) + ")");
}

Model &model() {
  static Model instance;
  return instance;
}

}  // namespace ref
