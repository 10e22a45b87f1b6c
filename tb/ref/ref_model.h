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
// Reports a flush that starts while the link stays locked. The next flush
// notice then names the first descriptor sent after this time.
void ref_resume_point(int port, long long t_ps);
// Opens (1) or closes (0) a window in which records may be lost without a
// notice, as during a transmit or allocator reset. Descriptors waiting while
// it is open may be skipped by a later record of their LLID whose length only
// fits without them, and are then counted as lost instead of as violations.
// Gaps between envelopes of a channel are not checked while it is open.
void ref_loss_window(int port, int open, long long t_ps);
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
  kLost = 15,
  kAmbiguousNotices = 16,
  kMaxNoticeAgePs = 17,
  kStatCount = 18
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
  bool at_risk = false;
  State state = State::Outstanding;
};

struct Channel {
  bool valid = false;
  int64_t end = 0;
};

class PortModel {
 public:
  PortModel(int port, const Config &config) : port_(port), config_(config) {
    stats_[kMinMarginQuanta] = INT64_MAX;
    stats_[kMaxStartAheadQuanta] = INT64_MIN;
  }

  void descriptor_sent(int seq, int llid, int length, int flags, bool is_idle,
                       int64_t t_ps);
  void descriptor_corrupted(int seq);
  void realtime(int64_t rt_x65536);
  void rebase();
  void link_event(bool down, int64_t t_ps);
  void resume_point(int64_t t_ps) { link_up_ps_ = t_ps; }
  void loss_window(bool open);
  void record(int llid, int channel, int start, int length, int count,
              int64_t t_ps);
  void notice(int sub, int seq, int count, int64_t t_ps);
  int check_final();

  int64_t stat(int which) const;
  int violations() const { return violations_; }
  int pending() const { return outstanding_; }
  const std::vector<std::string> &messages() const { return messages_; }
  void set_quiet(bool quiet) { quiet_ = quiet; }
  void set_tolerance(int quanta) { config_.tolerance = quanta; }
  void set_mac_lead(int quanta) { config_.mac_lead = quanta; }

 private:
  void violation(int64_t t_ps, const std::string &text);
  void drop(int64_t index);
  int take_frames(int llid, int count, int length, int64_t t_ps, int &sum);
  int64_t find_seq(int seq, int64_t lowest, int64_t highest) const;
  void drop_notice(int seq, int count, int64_t t_ps);
  void flush_notice(int seq, int64_t t_ps);

  int port_;
  Config config_;
  bool quiet_ = false;
  bool finalized_ = false;

  std::deque<Descriptor> sent_;
  int64_t base_ = 0;
  std::map<int, std::deque<int64_t>> by_llid_;
  int64_t highest_resolved_ = -1;
  int outstanding_ = 0;

  bool have_rt_ = false;
  double rt_ = 0.0;
  Channel channels_[2];

  bool loss_open_ = false;
  int64_t link_up_ps_ = -1;
  bool link_down_ = false;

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
