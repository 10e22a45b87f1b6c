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
