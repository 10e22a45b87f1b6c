// Serial reference model
#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

// DPI-C functions, callable from SystemVerilog. Times are in ps, real time is
// in quanta scaled by 65536 and counted on the FPGA's own position scale (the
// testbench calibrates the offset between its MAC clock and the FPGA time base).
extern "C" {
void ref_init(int ports, int payload_quanta, int quantum_bytes,
              int frame_overhead, int window, int commit_lead);
// The send time is the last bit of the block at the pins, for latency
void ref_desc_sent(int port, int seq, int llid, int length, int flags,
                   int is_idle, long long t_ps);
// Marks the descriptor most recently sent with this seq as damaged on the wire
void ref_desc_corrupted(int port, int seq);
// Must be called before the first record of a port and whenever time moves on
void ref_realtime(int port, long long rt_quanta_x65536);
// Forgets both channels' last envelope after the FPGA position space restarts
void ref_rebase(int port);
// Reports the time the FPGA raised (down = 1) or cleared its link-down alarm
void ref_link_event(int port, int down, long long t_ps);
// Marks the assertion (1) and release (0) of a reset that clears the
// per-LLID counters. Descriptors waiting at the assertion, or sent or
// resolved before the release, may or may not be counted afterwards.
void ref_counters_reset(int port, int open, long long t_ps);
// Mirror the descriptor FIFO: an entry written at an address (kind and data as
// link receive writes them), and the entry read from an address. With these
// the model knows which descriptor every notice came from.
void ref_fifo_write(int port, int address, int kind, int data);
void ref_fifo_read(int port, int address);
void ref_record(int port, int llid, int channel, int start, int length,
                int count, long long t_ps);
void ref_notice(int port, int sub, int seq, int count, long long t_ps);
// Allowed error of the calibrated time base, applied to the window check only
void ref_set_tolerance(int quanta);
// The MAC's own commit lead: a record must arrive at least this many quanta
// before its start
void ref_set_mac_lead(int quanta);
// Counts every descriptor still waiting as a violation, once
int ref_check_final(int port);
int ref_errors();
int ref_pending(int port);
// Returns the statistic selected by ref::Stat
long long ref_stat(int port, int which);
// Descriptors sent for one LLID since ref_init
int ref_llid_sent(int port, int llid);
// Range that the device's counter selected by ref::LlidCounter may hold for
// one LLID once every descriptor has left or been dropped
void ref_llid_range(int port, int llid, int counter, long long *low,
                    long long *high);

// Peak-rate shaping. Real time is the slice's own position in quanta, carried
// past its 24-bit wrap by the caller.
void ref_shape_profile(int port, int profile, int rate, int burst,
                       long long rt_quanta);
void ref_shape_index(int port, int llid, int profile, long long rt_quanta);
void ref_shape_grant(int port, int channel, int llid, int quanta,
                     long long rt_quanta);
// Every bucket is full after a flush, an allocator reset or a stopped clock
void ref_shape_flush(int port, long long rt_quanta);
// Profile fields as the slice must hold them, the reciprocal as PROFILE_RECIP
int ref_shape_rate(int port, int profile);
int ref_shape_burst(int port, int profile);
int ref_shape_recip(int port, int profile);
int ref_shape_index_of(int port, int llid);
// Range of LLID_BUCKET, in 2^-12 quanta, for a read-back at this time
void ref_shape_level_range(int port, int llid, long long rt_quanta,
                           long long *low, long long *high);
long long ref_shape_grants(int port);
}

namespace ref {

// ref_stat selectors
enum Stat {
  kSent = 0,
  kDelivered = 1,
  kDropped = 2,
  kOutstanding = 3,
  kRecords = 4,
  kNotices = 5,
  kMaxLatencyPs = 6,
  kMinMarginQuanta = 7,
  kViolations = 8,
  kCorrupted = 9,
  kDropNotices = 10,
  kFlushNotices = 11,
  kFrames = 12,
  kMaxStartAheadQuanta = 13,
  kLastRecordPs = 14,
  kAmbiguousNotices = 15,
  kMaxNoticeAgePs = 16,
  kMaxNoticeAgeSends = 17,
  kLastMarginQuanta = 18,
  kStatCount = 19
};

// ref_llid_range selectors. Dropped is pool full plus zero length plus
// flushed, and flushed is the FIFO part plus the scan part.
enum LlidCounter {
  kLlidEnqueued = 0,
  kLlidGranted = 1,
  kLlidDropped = 2,
  kLlidQuanta = 3,
  kLlidDropPool = 4,
  kLlidDropZero = 5,
  kLlidDropFlushed = 6,
  kLlidDropFifo = 7,
  kLlidDropScan = 8,
  kLlidCounterCount = 9
};

struct Config {
  int payload_quanta = 228;
  int quantum_bytes = 8;
  int frame_overhead = 20;
  int window = 1024;
  int commit_lead = 512;
  int tolerance = 0;
  int mac_lead = 0;
};

// Quanta of one frame, by ceiling division
int frame_quanta(const Config &config, int length);

enum class State : uint8_t { Outstanding, Delivered, Dropped };

struct Descriptor {
  int seq = 0;
  int llid = 0;
  int length = 0;
  int flags = 0;
  int quanta = 0;
  int64_t sent_ps = 0;
  bool corrupted = false;
  bool damaged = false;
  bool unsure = false;
  State state = State::Outstanding;
};

// How a dropped descriptor shows in the device's counters
enum class DropKind : uint8_t { Lost, Refused, Format, Flushed };

// Resolved descriptors of one LLID since the last counter reset. Refused and
// flushed descriptors may or may not have been counted by the device, and
// unsure ones were waiting across a counter reset. The quiet counts are
// those dropped by a notice with no loss of lock pending, so not by a flush.
struct LlidTally {
  int64_t sent = 0;
  int64_t delivered = 0;
  int64_t quanta = 0;
  int64_t format = 0;
  int64_t format_quiet = 0;
  int64_t refused = 0;
  int64_t refused_quiet = 0;
  int64_t flushed = 0;
  int64_t flushed_quanta = 0;
  int64_t unsure = 0;
  int64_t unsure_quanta = 0;
};

struct Channel {
  bool valid = false;
  int64_t end = 0;
};

// Descriptor FIFO entry with the indices of the descriptors its numbers stand
// for, -1 where the testbench cannot tell
struct FifoEntry {
  int kind = -1;
  int first = 0;
  int64_t first_index = -1;
  int next = 0;
  int64_t next_index = -1;
};

// Peak-rate shaping arithmetic, bit for bit as the specification gives it.
// Levels are in 2^-12 quanta, ticks are 128 real-time quanta.
namespace shape {

constexpr int kProfiles = 64;
constexpr int kLlids = 1024;
constexpr int64_t kRateMax = int64_t(1) << 20;
constexpr int kBurstMax = 32768;
constexpr int kFractionBits = 12;
constexpr int kTickQuanta = 128;
constexpr int kStampTicks = 1024;
constexpr int kDeltaClamp = 768;
constexpr int kUnshapedQuanta = 32768;
constexpr int64_t kLevelMin = -(int64_t(1) << 28);
constexpr int64_t kLevelMax = (int64_t(1) << 28) - 1;

struct Profile {
  int64_t rate = kRateMax;
  int burst = kBurstMax;
  int exponent = 21;
  int mantissa = 2048;
  bool shaped = false;
};

// Bit length of the rate and the mantissa ceil(2^(L+10) / R)
void reciprocal(int64_t rate, int &exponent, int &mantissa);
Profile make_profile(int64_t rate, int burst);
bool rate_valid(int64_t rate);
bool burst_valid(int burst);

// Weight word: 9:0 weight XOR 2, 15:10 index, 17:16 interleaved parity
uint32_t weight_word(int weight, int index);
bool index_good(uint32_t word);
int word_index(uint32_t word);
int word_weight(uint32_t word);

struct Bucket {
  int64_t level = int64_t(kBurstMax) << kFractionBits;
  int stamp = 0;
  bool written = false;
};

struct Refill {
  int64_t level = 0;
  int stamp = 0;
  int delta = 0;
  int64_t product = 0;
  bool late = false;
};

// Lazy refill at the tick of the pass's S0
Refill refill(const Bucket &bucket, int64_t tick, const Profile &profile,
              bool trusted);

struct Flags {
  bool above = false;
  bool above_head = false;
  bool above_both = false;
};

Flags conformance(int64_t total, const Profile &profile, int head_quanta,
                  int second_quanta);
int64_t written_level(int64_t total, const Profile &profile, int quanta);

// Ticks from the stamp until a parked bucket is above zero again
int64_t due_ticks(int64_t level, const Profile &profile);

// Calendar slot of a due tick: level -1 releases at once
struct Slot {
  int level = -1;
  int index = 0;
  int64_t release = 0;
};
Slot place(int64_t due, int64_t now);

enum class Outcome : uint8_t { None, Stay, Spent, Drained, Parked };

// One LLID as the grant pipeline keeps it, for the serial pass below
struct LlidState {
  Bucket bucket;
  bool active = false;
  bool parked = false;
  int64_t deficit = 0;
  std::deque<int> queue;
};

struct Pass {
  int grants = 0;
  int quanta[2] = {0, 0};
  Outcome outcome = Outcome::None;
  Refill refill;
  int64_t due = 0;
  Slot slot;
};

// An offer of one LLID at a tick. A fresh offer is a JOIN or a release,
// which starts the deficit at the weight and clears the parked bit.
Pass offer(LlidState &state, const Profile &profile, int64_t tick,
           bool trusted, bool fresh, const bool open[2], int weight_quanta);

}  // namespace shape

// Conformance of every grant against the bound r x (interval + 128) + B +
// one frame. Each LLID keeps a bucket of B plus one tick of credit, filled
// continuously in 2^-19 quanta, and a grant needs it above zero. A profile or
// index change takes the looser of the two settings until the change has
// surely landed.
class ShapeCheck {
 public:
  ShapeCheck();
  void profile(int number, int64_t rate, int burst, int64_t rt);
  void index(int llid, int number, int64_t rt);
  void flush(int64_t rt);
  // Returns the overdraft in quanta, or zero when the grant conforms
  int64_t grant(int llid, int quanta, int64_t rt);
  const shape::Profile &profile_of(int number) const { return profiles_[number]; }
  int index_of(int llid) const { return llids_[llid].index; }
  bool level_range(int llid, int64_t rt, int64_t &low, int64_t &high) const;
  int64_t grants() const { return grants_; }

  // Real-time quanta after a host write within which it has surely landed
  static constexpr int64_t kSettleQuanta = 2048;

 private:
  struct Llid {
    int index = 0;
    int64_t level = 0;
    int64_t last_rt = 0;
    int64_t last_grant_rt = -1;
    int64_t settle_until = -1;
    int64_t loose_rate = 0;
    int64_t loose_cap = 0;
    bool full = true;
  };
  struct Setting {
    int64_t rate;
    int64_t cap;
    bool shaped;
  };
  Setting setting(const Llid &llid, int64_t rt) const;
  void advance(Llid &llid, int64_t rt);

  shape::Profile profiles_[shape::kProfiles];
  int64_t profile_settle_[shape::kProfiles];
  shape::Profile previous_[shape::kProfiles];
  std::vector<Llid> llids_;
  int64_t grants_ = 0;
};

class PortModel {
 public:
  PortModel(int port, const Config &config)
      : port_(port), config_(config), tallies_(1024) {
    stats_[kMinMarginQuanta] = INT64_MAX;
    stats_[kMaxStartAheadQuanta] = INT64_MIN;
  }

  void descriptor_sent(int seq, int llid, int length, int flags, bool is_idle,
                       int64_t t_ps);
  void descriptor_corrupted(int seq);
  void realtime(int64_t rt_x65536);
  void rebase();
  void link_event(bool down, int64_t t_ps);
  void counters_reset(bool open);
  void fifo_write(int address, int kind, int data);
  void fifo_read(int address);
  void record(int llid, int channel, int start, int length, int count,
              int64_t t_ps);
  void notice(int sub, int seq, int count, int64_t t_ps);
  int check_final();

  int64_t stat(int which) const;
  int64_t llid_sent(int llid) const;
  bool llid_range(int llid, int counter, int64_t &low, int64_t &high) const;
  int violations() const { return violations_; }
  int pending() const { return outstanding_; }
  void shape_profile(int number, int64_t rate, int burst, int64_t rt);
  void shape_index(int llid, int number, int64_t rt);
  void shape_grant(int channel, int llid, int quanta, int64_t rt);
  void shape_flush(int64_t rt) { shape_.flush(rt); }
  const ShapeCheck &shape() const { return shape_; }
  const std::vector<std::string> &messages() const { return messages_; }
  void set_quiet(bool quiet) { quiet_ = quiet; }
  void set_tolerance(int quanta) { config_.tolerance = quanta; }
  void set_mac_lead(int quanta) { config_.mac_lead = quanta; }

 private:
  void violation(int64_t t_ps, const std::string &text);
  void drop(int64_t index, DropKind kind);
  void tally_delivered(const Descriptor &descriptor);
  int take_frames(int llid, int count, int64_t t_ps, int &sum);
  int64_t find_seq(int seq, int64_t lowest, int64_t highest) const;
  int64_t next_index() const { return base_ + static_cast<int64_t>(sent_.size()); }
  int64_t resolve(int seq) const;
  int64_t recent_or_next(int seq) const;
  int64_t fifo_origin(int seq, bool flush) const;
  bool check_origin(int seq, bool flush, int64_t resolved, int64_t t_ps,
                    const std::string &what);
  void drop_notice(int seq, int count, int64_t t_ps);
  void flush_notice(int seq, int64_t t_ps);

  int port_;
  Config config_;
  bool quiet_ = false;
  bool finalized_ = false;

  std::deque<Descriptor> sent_;
  int64_t base_ = 0;
  std::map<int, std::deque<int64_t>> by_llid_;
  int outstanding_ = 0;

  bool mirrored_ = false;
  std::vector<FifoEntry> fifo_ = std::vector<FifoEntry>(512);
  std::deque<FifoEntry> fifo_read_;

  bool have_rt_ = false;
  double rt_ = 0.0;
  Channel channels_[2];

  bool link_down_ = false;
  bool relock_pending_ = false;

  bool counters_frozen_ = false;
  std::vector<LlidTally> tallies_;

  ShapeCheck shape_;

  int violations_ = 0;
  std::vector<std::string> messages_;
  int64_t stats_[kStatCount] = {};
};

class Model {
 public:
  void init(int ports, const Config &config);
  PortModel *port(int index);
  int errors() const;
  void set_tolerance(int quanta);
  void set_mac_lead(int quanta);
  void set_quiet(bool quiet);

 private:
  Config config_;
  std::vector<PortModel> ports_;
};

Model &model();

}  // namespace ref
